// Divider vectors from the reference model
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>

#include "emu_model.h"

#define INT32_LOW (-2147483647LL - 1)
#define INT32_HIGH 2147483647LL
#define RANDOM_CASES 4000

static FILE *out;
static int written;
static int overflowing;
static uint64_t random_state = 0x9E3779B97F4A7C15ull;

static uint64_t draw(void)
{
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state;
}

// Draw a magnitude below 2^bits, with the bit count itself drawn
static int64_t draw_magnitude(int bits)
{
  int width = 1 + (int)(draw() % (uint64_t)bits);
  return (int64_t)(draw() & ((1ull << width) - 1));
}

// Write one division, skipping operands that the divider's ports cannot hold
static void write_case(int64_t dividend, int64_t divisor)
{
  if (dividend < INT32_LOW || dividend > INT32_HIGH || divisor < 1 || divisor > INT32_HIGH)
    return;
  int64_t quotient = emu_div(dividend, divisor);
  if (quotient == INT32_HIGH || quotient == INT32_LOW)
    overflowing++;
  fprintf(out, "%08" PRIx32 " %08" PRIx32 " %08" PRIx32 "\n", (uint32_t)dividend, (uint32_t)divisor,
          (uint32_t)quotient);
  written++;
}

static void write_both_signs(int64_t magnitude, int64_t divisor)
{
  write_case(magnitude, divisor);
  write_case(-magnitude, divisor);
}

int main(int argc, char **argv)
{
  if (argc != 2) {
    fprintf(stderr, "usage: %s OUTPUT\n", argv[0]);
    return 2;
  }
  out = fopen(argv[1], "w");
  if (!out) {
    perror(argv[1]);
    return 1;
  }
  fprintf(out, "// Divisions by the reference model's emu_div, written by tests/units/divider_vectors.c\n");
  fprintf(out, "// DIVIDEND DIVISOR QUOTIENT, in hex\n");

  // Wrapping overflow around 0x7FFFFF00 / 0xC00000
  printf("divider vectors: overflow that wraps the remainder\n");
  for (int64_t dividend_step = -8; dividend_step <= 8; dividend_step++)
    for (int64_t divisor_step = -8; divisor_step <= 8; divisor_step++)
      write_both_signs(0x7FFFFF00LL + dividend_step, 0xC00000LL + divisor_step);
  for (int shift = 1; shift < 8; shift++)
    write_both_signs(0x7FFFFF00LL >> shift, 0xC00000LL >> shift);

  // Edge operands
  printf("divider vectors: edge operands\n");
  static const int64_t dividends[] = {
    0, 1, 2, 3, 127, 128, 129, 0xFFFFFF, 0x1000000, 0x1000001, 0x3FFFFFFF, 0x40000000,
    0x7FFFFF00, 0x7FFFFFFE, INT32_HIGH, -INT32_LOW,
  };
  static const int64_t divisors[] = {
    1, 2, 3, 127, 128, 129, 1000, 0xFFFFFF, 0x1000000, 0x1000001, 0x2000000, 0x3FFFFFFF,
    0x40000000, 0x7FFFFFFE, INT32_HIGH,
  };
  for (size_t i = 0; i < sizeof dividends / sizeof dividends[0]; i++)
    for (size_t j = 0; j < sizeof divisors / sizeof divisors[0]; j++)
      write_both_signs(dividends[i], divisors[j]);

  // The overflow boundary, where a * 2^24 meets d * 2^31
  printf("divider vectors: the overflow boundary\n");
  for (int n = 0; n < 300; n++) {
    int64_t divisor = 1 + draw_magnitude(24);
    for (int64_t step = -2; step <= 2; step++)
      write_both_signs(divisor * 128 + step, divisor);
  }

  // Ties of the rounding, a * 2^24 / d = q + 1/2
  printf("divider vectors: ties\n");
  for (int64_t scale = 1; scale <= 63; scale += 2)
    for (int64_t odd = 1; odd <= 15; odd += 2)
      write_both_signs(odd * scale, scale << 25);

  // Random operands of every size
  printf("divider vectors: random operands\n");
  for (int n = 0; n < RANDOM_CASES; n++) {
    int64_t magnitude = draw_magnitude(31);
    write_case(draw() & 1 ? -magnitude : magnitude, 1 + draw_magnitude(31));
  }

  fclose(out);
  printf("divider vectors: %d divisions, %d saturated, written to %s\n", written, overflowing, argv[1]);
  return 0;
}
