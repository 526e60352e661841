// Bit-exact frame sequence
#include <string.h>

#include "emu_model.h"

const char *const emu_site_names[SITE_COUNT] = {
  "xn", "yn", "xx", "yy", "xy",
  "au", "av", "bu", "bv", "uf", "vf",
  "gx", "gy", "R", "s",
  "C0", "C1", "C2", "C3", "C4", "C5",
  "a_ij", "b_i", "a_jj+damping", "D", "E", "L",
  "y", "z", "v", "v<<us", "theta", "tw",
  "a(depth)", "d(depth)", "ttc", "divergence",
};

const char *const emu_event_names[EVENT_COUNT] = {
  "out of frame", "conflict", "four words", "solve failed",
  "rho' at minimum", "rho' at maximum", "ttc with -tz <= 0", "ttc with e < 16", "ttc with e >= 16",
  "final pass drop",
};

static const uint32_t reset_values[REG_COUNT] = {
  [REG_ID >> 2] = 0x54454D55,
  [REG_FOCAL >> 2] = 0x00000A00,
  [REG_INV_FOCAL >> 2] = 0x0000CCCD,
  [REG_CENTER >> 2] = 0x0077009F,
  [REG_PASSES >> 2] = 0x0000003F,
  [REG_LEVEL0 >> 2] = 0x00000829,
  [REG_LEVEL1 >> 2] = 0x00010029,
  [REG_LEVEL2 >> 2] = 0x00020029,
  [REG_DAMPING >> 2] = 0x00010000,
  [REG_DEPTH_GAIN >> 2] = 0x00000C20,
  [REG_RHO_INIT >> 2] = 0x00000800,
  [REG_RHO_LIMITS >> 2] = 0xFFFF0040,
};

static const uint32_t field_masks[REG_COUNT] = {
  [REG_FOCAL >> 2] = 0x0000FFFF,
  [REG_INV_FOCAL >> 2] = 0x0000FFFF,
  [REG_CENTER >> 2] = 0x07FF07FF,
  [REG_PASSES >> 2] = 0x0000003F,
  [REG_LEVEL0 >> 2] = 0x00077FFF,
  [REG_LEVEL1 >> 2] = 0x00077FFF,
  [REG_LEVEL2 >> 2] = 0x00077FFF,
  [REG_DAMPING >> 2] = 0x7FFFFFFF,
  [REG_DEPTH_GAIN >> 2] = 0x00001FFF,
  [REG_RHO_INIT >> 2] = 0x0000FFFF,
  [REG_RHO_LIMITS >> 2] = 0xFFFFFFFF,
};

// Frame bank layout per level
static const int even_base[LEVELS] = {0, 180, 240};
static const int even_stride[LEVELS] = {3, 2, 1};
static const int odd_base[LEVELS] = {0, 120, 150};
static const int odd_stride[LEVELS] = {2, 1, 1};

int64_t emu_rne(int64_t value, int shift)
{
  if (shift <= 0)
    return value;

  int64_t quotient = value >> shift;
  int64_t remainder = value - quotient * ((int64_t)1 << shift);
  int64_t half = (int64_t)1 << (shift - 1);
  if (remainder > half || (remainder == half && (quotient & 1)))
    quotient++;
  return quotient;
}

int64_t emu_sat(int64_t value, int bits)
{
  int64_t high = ((int64_t)1 << (bits - 1)) - 1;
  int64_t low = -((int64_t)1 << (bits - 1));
  if (value > high)
    return high;
  if (value < low)
    return low;
  return value;
}

// Quotient a * 2^24 / d before saturation, ties to even on the magnitudes
static int64_t divide(int64_t a, int64_t d)
{
  int64_t magnitude = (a < 0 ? -a : a) * ((int64_t)1 << 24);
  int64_t quotient = magnitude / d;
  int64_t remainder = magnitude % d;
  if (2 * remainder > d || (2 * remainder == d && (quotient & 1)))
    quotient++;
  return a < 0 ? -quotient : quotient;
}

int64_t emu_div(int64_t a, int64_t d)
{
  return emu_sat(divide(a, d), 32);
}

static int64_t sat_at(emu_t *emu, int64_t value, int bits, int site)
{
  int64_t result = emu_sat(value, bits);
  if (result != value)
    emu->saturations[site]++;
  return result;
}

static int64_t narrow(emu_t *emu, int64_t value, int shift, int bits, int site)
{
  return sat_at(emu, emu_rne(value, shift), bits, site);
}

static int64_t div_at(emu_t *emu, int64_t a, int64_t d, int site)
{
  return sat_at(emu, divide(a, d), 32, site);
}

static int64_t wrap48(int64_t value)
{
  uint64_t bits = (uint64_t)value & 0xFFFFFFFFFFFFull;
  if (bits & 0x800000000000ull)
    bits |= 0xFFFF000000000000ull;
  return (int64_t)bits;
}

// Decode the committed set
void emu_decode(const uint32_t *registers, emu_config_t *config)
{
  config->focal = registers[REG_FOCAL >> 2] & 0xFFFF;
  config->inv_focal = registers[REG_INV_FOCAL >> 2] & 0xFFFF;
  config->cx2 = registers[REG_CENTER >> 2] & 0x7FF;
  config->cy2 = (registers[REG_CENTER >> 2] >> 16) & 0x7FF;

  uint32_t passes = registers[REG_PASSES >> 2];
  config->passes[2] = (int)(passes & 3) + 1;
  config->passes[1] = (int)((passes >> 2) & 3) + 1;
  config->passes[0] = (int)((passes >> 4) & 3) + 1;

  for (int level = 0; level < LEVELS; level++) {
    uint32_t value = registers[(REG_LEVEL0 >> 2) + level];
    config->level[level].term_shift = (int)(value & 31);
    config->level[level].residual_shift = (int)((value >> 5) & 31);
    config->level[level].normal_shift = (int)((value >> 10) & 31);
    config->level[level].update_shift = (int)((value >> 16) & 7);
  }

  config->damping = registers[REG_DAMPING >> 2] & 0x7FFFFFFF;
  config->depth_gain = registers[REG_DEPTH_GAIN >> 2] & 0xFF;
  config->depth_shift = (int)((registers[REG_DEPTH_GAIN >> 2] >> 8) & 31);
  config->rho_init = registers[REG_RHO_INIT >> 2] & 0xFFFF;
  config->rho_min = registers[REG_RHO_LIMITS >> 2] & 0xFFFF;
  config->rho_max = (registers[REG_RHO_LIMITS >> 2] >> 16) & 0xFFFF;
}

void emu_reset(emu_t *emu, int lanes)
{
  emu_hooks_t hooks = emu->hooks;
  memset(emu, 0, sizeof *emu);
  emu->hooks = hooks;
  if (!emu->hooks.log)
    emu->hooks.log = stdout;
  emu->lanes = lanes;
  memcpy(emu->working, reset_values, sizeof reset_values);
  memcpy(emu->committed, reset_values, sizeof reset_values);
}

// Write the working set, returning 1 for an error response
int emu_apb_write(emu_t *emu, uint32_t address, uint32_t data)
{
  address &= 0xFFC;
  if (address >= REG_FOCAL && address <= REG_RHO_LIMITS) {
    emu->working[address >> 2] = data & field_masks[address >> 2];
    return 0;
  }
  if (address == REG_CTRL) {
    if (data & 1)
      emu_commit(emu);
    return 0;
  }
  if (address == REG_INT_STATUS) {
    emu->int_status &= ~(data & INT_BITS);
    return 0;
  }
  if (address == REG_INT_ENABLE) {
    emu->int_enable = data & INT_BITS;
    return 0;
  }
  return 1;
}

int emu_irq(const emu_t *emu)
{
  return (emu->int_status & emu->int_enable) != 0;
}

void emu_commit(emu_t *emu)
{
  memcpy(emu->committed, emu->working, sizeof emu->working);
}

// Build L1 and L2 from L0
static void build_pyramid(uint8_t level[LEVELS][L0_HEIGHT][L0_WIDTH])
{
  for (int l = 1; l < LEVELS; l++) {
    int width = L0_WIDTH >> l;
    int height = L0_HEIGHT >> l;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) {
        int64_t sum = level[l - 1][2 * y][2 * x] + level[l - 1][2 * y][2 * x + 1]
                    + level[l - 1][2 * y + 1][2 * x] + level[l - 1][2 * y + 1][2 * x + 1];
        level[l][y][x] = (uint8_t)emu_rne(sum, 2);
      }
  }
}

// Warp one window to its sample position
static void warp(emu_t *emu, const emu_config_t *config, const int64_t *tw, emu_window_t *w)
{
  int l = w->level;
  int width = L0_WIDTH >> l;
  int height = L0_HEIGHT >> l;

  w->dx = ((int64_t)(w->x + 1) << (l + 1)) - 1 - config->cx2;
  w->dy = ((int64_t)(w->y + 1) << (l + 1)) - 1 - config->cy2;
  w->xn = narrow(emu, w->dx * config->inv_focal, 10, 16, SITE_XN);
  w->yn = narrow(emu, w->dy * config->inv_focal, 10, 16, SITE_YN);
  w->xx = narrow(emu, w->xn * w->xn, 14, 16, SITE_XX);
  w->yy = narrow(emu, w->yn * w->yn, 14, 16, SITE_YY);
  w->xy = narrow(emu, w->xn * w->yn, 14, 16, SITE_XY);

  int64_t tx = tw[0], ty = tw[1], tz = tw[2], wx = tw[3], wy = tw[4], wz = tw[5];
  w->au = narrow(emu, emu_rne(w->xn * tz, 14) - tx, 0, 20, SITE_AU);
  w->av = narrow(emu, emu_rne(w->yn * tz, 14) - ty, 0, 20, SITE_AV);
  w->bu = narrow(emu, emu_rne(wx * w->xy, 14) - emu_rne(wy * (16384 + w->xx), 14)
                 + emu_rne(wz * w->yn, 14), 0, 20, SITE_BU);
  w->bv = narrow(emu, emu_rne(wx * (16384 + w->yy), 14) - emu_rne(wy * w->xy, 14)
                 - emu_rne(wz * w->xn, 14), 0, 20, SITE_BV);
  w->uf = narrow(emu, emu_rne(w->rho * w->au, 12) + w->bu, 0, 20, SITE_UF);
  w->vf = narrow(emu, emu_rne(w->rho * w->av, 12) + w->bv, 0, 20, SITE_VF);

  w->px = emu_rne(((int64_t)w->x << 12) + 2048 + emu_rne(w->uf, l), 4);
  w->py = emu_rne(((int64_t)w->y << 12) + 2048 + emu_rne(w->vf, l), 4);
  w->ix = w->px >> 8;
  w->iy = w->py >> 8;
  w->fx = w->px & 255;
  w->fy = w->py & 255;
  w->in_frame = w->ix >= 0 && w->ix <= width - 2 && w->iy >= 0 && w->iy <= height - 2;
}

// List the previous-frame words a window needs
static void window_words(emu_window_t *w)
{
  int l = w->level;
  int first = (int)(w->ix >> 5);
  int last = (int)((w->ix + 1) >> 5);
  w->words = 0;
  for (int row = (int)w->iy; row <= w->iy + 1; row++)
    for (int word = first; word <= last; word++) {
      int odd = word & 1;
      int base = odd ? odd_base[l] : even_base[l];
      int stride = odd ? odd_stride[l] : even_stride[l];
      w->bank[w->words] = 2 * (row & 1) + odd;
      w->address[w->words] = base + (row >> 1) * stride + (word >> 1);
      w->words++;
    }
}

// Apply the bank-conflict rule to one group, lane 0 first
static void resolve_group(emu_t *emu, emu_window_t *group, int count, int64_t *out_of_frame, int64_t *conflicts)
{
  int used[4] = {-1, -1, -1, -1};
  for (int lane = 0; lane < count; lane++) {
    emu_window_t *w = &group[lane];
    w->served = 0;
    if (!w->has_window)
      continue;
    if (!w->in_frame) {
      (*out_of_frame)++;
      emu->events[EVENT_OUT_OF_FRAME]++;
      continue;
    }

    window_words(w);
    if (w->words == 4)
      emu->events[EVENT_FOUR_WORDS]++;
    int free = 1;
    for (int k = 0; k < w->words; k++)
      if (used[w->bank[k]] >= 0 && used[w->bank[k]] != w->address[k])
        free = 0;
    if (!free) {
      (*conflicts)++;
      emu->events[EVENT_CONFLICT]++;
      continue;
    }

    w->served = 1;
    for (int k = 0; k < w->words; k++)
      used[w->bank[k]] = w->address[k];
  }
}

// Form the current-frame gradients and intensity
static void gradient(emu_t *emu, const uint8_t image[L0_HEIGHT][L0_WIDTH], emu_window_t *w)
{
  w->c00 = image[w->y][w->x];
  w->c01 = image[w->y][w->x + 1];
  w->c10 = image[w->y + 1][w->x];
  w->c11 = image[w->y + 1][w->x + 1];
  w->ic = (w->c00 + w->c01 + w->c10 + w->c11) * 4;
  w->gx = narrow(emu, (w->c01 + w->c11) - (w->c00 + w->c10), 1, 9, SITE_GX);
  w->gy = narrow(emu, (w->c10 + w->c11) - (w->c00 + w->c01), 1, 9, SITE_GY);
}

// Sample the previous frame and form the residual
static void sample(emu_t *emu, const uint8_t image[L0_HEIGHT][L0_WIDTH], int residual_shift, emu_window_t *w)
{
  w->p00 = image[w->iy][w->ix];
  w->p01 = image[w->iy][w->ix + 1];
  w->p10 = image[w->iy + 1][w->ix];
  w->p11 = image[w->iy + 1][w->ix + 1];
  w->top = w->p00 * (256 - w->fx) + w->p01 * w->fx;
  w->bottom = w->p10 * (256 - w->fx) + w->p11 * w->fx;
  w->ip = emu_rne(w->top * (256 - w->fy) + w->bottom * w->fy, 12);
  w->residual = narrow(emu, w->ip - w->ic, residual_shift, 10, SITE_RESIDUAL);
}

// Form the constraint terms
static void terms(emu_t *emu, int term_shift, emu_window_t *w)
{
  int64_t gx = w->gx, gy = w->gy;
  w->t[0] = -(gx * w->rho);
  w->t[1] = -(gy * w->rho);
  w->s = narrow(emu, gx * w->xn + gy * w->yn, 10, 16, SITE_S);
  w->t[2] = emu_rne(w->s * w->rho, 4);
  w->t[3] = emu_rne(gx * w->xy + gy * (16384 + w->yy), 2);
  w->t[4] = emu_rne(-(gx * (16384 + w->xx) + gy * w->xy), 2);
  w->t[5] = emu_rne(gx * w->yn - gy * w->xn, 2);
  for (int k = 0; k < TERMS; k++)
    w->c[k] = narrow(emu, w->t[k], term_shift, 10, SITE_C0 + k);
}

// Compute the time-to-contact from the new inverse depth
static void time_to_contact(emu_t *emu, int64_t focal, int64_t closing, emu_window_t *w)
{
  w->k = w->rho_new * closing;
  w->e = 0;
  while ((w->k >> (w->e + 1)) != 0)
    w->e++;
  w->m = (w->e >= 7 ? w->k >> (w->e - 7) : w->k << (7 - w->e)) & 127;
  w->table = (65536 + 128 + w->m) / (256 + 2 * w->m);
  w->v = focal * w->table;

  int64_t ttc;
  if (w->e >= 16) {
    ttc = emu_rne(w->v, (int)w->e - 16);
    emu->events[EVENT_TTC_LARGE_PRODUCT]++;
  } else {
    ttc = w->v << (16 - w->e);
    emu->events[EVENT_TTC_SMALL_PRODUCT]++;
  }
  if (ttc > 0xFFFE) {
    ttc = 0xFFFE;
    emu->saturations[SITE_TTC]++;
  }
  w->ttc = ttc;
}

static int trace_match(const emu_t *emu, const emu_window_t *w)
{
  return emu->hooks.trace_enabled && emu->hooks.trace_frame == emu->frame_number && emu->hooks.trace_level == w->level
      && emu->hooks.trace_pass == w->pass && emu->hooks.trace_x == w->x && emu->hooks.trace_y == w->y;
}

static void print_window(const emu_t *emu, const emu_window_t *w, const int64_t *tw)
{
  FILE *f = emu->hooks.log;
  if (w->pass == FINAL_PASS)
    fprintf(f, "trace frame %u final pass pixel (%d, %d) lane %d\n", emu->frame_number, w->x, w->y, w->lane);
  else
    fprintf(f, "trace frame %u level %d pass %d window (%d, %d) lane %d\n", emu->frame_number, w->level, w->pass,
            w->x, w->y, w->lane);
  fprintf(f, "  tw       %lld %lld %lld %lld %lld %lld\n", (long long)tw[0], (long long)tw[1], (long long)tw[2],
          (long long)tw[3], (long long)tw[4], (long long)tw[5]);
  fprintf(f, "  rho      %lld\n", (long long)w->rho);
  fprintf(f, "  dx dy    %lld %lld\n", (long long)w->dx, (long long)w->dy);
  fprintf(f, "  xn yn    %lld %lld\n", (long long)w->xn, (long long)w->yn);
  fprintf(f, "  xx yy xy %lld %lld %lld\n", (long long)w->xx, (long long)w->yy, (long long)w->xy);
  fprintf(f, "  au av    %lld %lld\n", (long long)w->au, (long long)w->av);
  fprintf(f, "  bu bv    %lld %lld\n", (long long)w->bu, (long long)w->bv);
  fprintf(f, "  uf vf    %lld %lld\n", (long long)w->uf, (long long)w->vf);
  fprintf(f, "  px py    %lld %lld\n", (long long)w->px, (long long)w->py);
  fprintf(f, "  ix iy    %lld %lld\n", (long long)w->ix, (long long)w->iy);
  fprintf(f, "  fx fy    %lld %lld\n", (long long)w->fx, (long long)w->fy);
  fprintf(f, "  in_frame %d\n", w->in_frame);
  fprintf(f, "  served   %d\n", w->served);
  if (w->in_frame) {
    fprintf(f, "  words   ");
    for (int k = 0; k < w->words; k++)
      fprintf(f, " bank %d address %d%s", w->bank[k], w->address[k], k + 1 < w->words ? "," : "");
    fprintf(f, "\n");
  }
  fprintf(f, "  c00 c01 c10 c11 %lld %lld %lld %lld\n", (long long)w->c00, (long long)w->c01,
          (long long)w->c10, (long long)w->c11);
  fprintf(f, "  gx gy    %lld %lld\n", (long long)w->gx, (long long)w->gy);
  fprintf(f, "  ic       %lld\n", (long long)w->ic);
  if (w->served) {
    fprintf(f, "  p00 p01 p10 p11 %lld %lld %lld %lld\n", (long long)w->p00, (long long)w->p01,
            (long long)w->p10, (long long)w->p11);
    fprintf(f, "  top bot  %lld %lld\n", (long long)w->top, (long long)w->bottom);
    fprintf(f, "  ip       %lld\n", (long long)w->ip);
    fprintf(f, "  R        %lld\n", (long long)w->residual);
  }
  if (w->pass != FINAL_PASS) {
    fprintf(f, "  s        %lld\n", (long long)w->s);
    fprintf(f, "  t0..t5   %lld %lld %lld %lld %lld %lld\n", (long long)w->t[0], (long long)w->t[1],
            (long long)w->t[2], (long long)w->t[3], (long long)w->t[4], (long long)w->t[5]);
    fprintf(f, "  C0..C5   %lld %lld %lld %lld %lld %lld\n", (long long)w->c[0], (long long)w->c[1],
            (long long)w->c[2], (long long)w->c[3], (long long)w->c[4], (long long)w->c[5]);
  } else {
    if (w->served)
      fprintf(f, "  a d      %lld %lld\n", (long long)w->a, (long long)w->d);
    fprintf(f, "  rho'     %lld\n", (long long)w->rho_new);
    if (w->k)
      fprintf(f, "  k e m T v %lld %lld %lld %lld %lld\n", (long long)w->k, (long long)w->e, (long long)w->m,
              (long long)w->table, (long long)w->v);
    fprintf(f, "  ttc      %lld\n", (long long)w->ttc);
  }
}

// Solve the normal equations and update the motion
static void solve(emu_t *emu, const emu_config_t *config, int level, const int64_t *acc, emu_solve_t *s)
{
  const emu_level_config_t *shifts = &config->level[level];
  memset(s, 0, sizeof *s);

  // Normalize and damp
  int n = 0;
  for (int i = 0; i < TERMS; i++)
    for (int j = i; j < TERMS; j++) {
      s->a[i][j] = narrow(emu, wrap48(acc[n++]), shifts->normal_shift, 32, SITE_A_NORM);
      s->a[j][i] = s->a[i][j];
    }
  for (int i = 0; i < TERMS; i++)
    s->b[i] = narrow(emu, wrap48(acc[MATRIX_TERMS + i]), shifts->normal_shift, 32, SITE_B_NORM);
  for (int j = 0; j < TERMS; j++)
    s->a[j][j] = sat_at(emu, s->a[j][j] + config->damping, 32, SITE_DAMPED);

  // Factor column by column
  for (int j = 0; j < TERMS; j++) {
    int64_t sum = s->a[j][j];
    for (int k = 0; k < j; k++)
      sum -= emu_rne(s->l[j][k] * s->e[j][k], 24);
    s->d[j] = sat_at(emu, sum, 32, SITE_D);
    if (s->d[j] <= 0) {
      emu->events[EVENT_SOLVE_FAILED]++;
      s->failed = 1;
      s->failed_column = j;
      return;
    }
    for (int i = j + 1; i < TERMS; i++) {
      sum = s->a[i][j];
      for (int k = 0; k < j; k++)
        sum -= emu_rne(s->l[i][k] * s->e[j][k], 24);
      s->e[i][j] = sat_at(emu, sum, 32, SITE_E);
      s->l[i][j] = div_at(emu, s->e[i][j], s->d[j], SITE_L);
    }
  }

  // Substitute forward, scale, substitute back
  for (int i = 0; i < TERMS; i++) {
    int64_t sum = s->b[i];
    for (int k = 0; k < i; k++)
      sum -= emu_rne(s->l[i][k] * s->y[k], 24);
    s->y[i] = sat_at(emu, sum, 32, SITE_Y);
  }
  for (int i = 0; i < TERMS; i++)
    s->z[i] = div_at(emu, s->y[i], s->d[i], SITE_Z);
  for (int i = TERMS - 1; i >= 0; i--) {
    int64_t sum = s->z[i];
    for (int k = i + 1; k < TERMS; k++)
      sum -= emu_rne(s->l[k][i] * s->v[k], 24);
    s->v[i] = sat_at(emu, sum, 32, SITE_V);
  }

  // Update the motion
  for (int i = 0; i < TERMS; i++) {
    int64_t step = sat_at(emu, s->v[i] * ((int64_t)1 << shifts->update_shift), 32, SITE_STEP);
    emu->theta[i] = sat_at(emu, emu->theta[i] - step, 32, SITE_THETA);
  }
}

static void dump_pass(const emu_t *emu, const emu_pass_info_t *info)
{
  FILE *f = emu->hooks.log;
  const emu_solve_t *s = &info->solve;
  fprintf(f, "dump frame %u level %d pass %d\n", info->frame_number, info->level, info->pass);
  for (int n = 0; n < ACCUMULATORS; n++)
    fprintf(f, "  acc[%2d] %012llx %lld\n", n, (unsigned long long)info->acc[n] & 0xFFFFFFFFFFFFull,
            (long long)info->acc[n]);
  for (int i = 0; i < TERMS; i++) {
    fprintf(f, "  a[%d]   ", i);
    for (int j = 0; j < TERMS; j++)
      fprintf(f, " %11lld", (long long)s->a[i][j]);
    fprintf(f, "   b %11lld\n", (long long)s->b[i]);
  }
  for (int j = 0; j < TERMS; j++)
    fprintf(f, "  D[%d] %lld\n", j, (long long)s->d[j]);
  for (int i = 1; i < TERMS; i++) {
    fprintf(f, "  E[%d]   ", i);
    for (int j = 0; j < i; j++)
      fprintf(f, " %11lld", (long long)s->e[i][j]);
    fprintf(f, "\n");
  }
  for (int i = 1; i < TERMS; i++) {
    fprintf(f, "  L[%d]   ", i);
    for (int j = 0; j < i; j++)
      fprintf(f, " %11lld", (long long)s->l[i][j]);
    fprintf(f, "\n");
  }
  if (s->failed) {
    fprintf(f, "  solve failed at column %d\n", s->failed_column);
  } else {
    for (int i = 0; i < TERMS; i++)
      fprintf(f, "  y[%d] %11lld  z[%d] %11lld  v[%d] %11lld\n", i, (long long)s->y[i], i, (long long)s->z[i], i,
              (long long)s->v[i]);
  }
  fprintf(f, "  theta  ");
  for (int i = 0; i < TERMS; i++)
    fprintf(f, " %lld", (long long)info->theta_after[i]);
  fprintf(f, "\n");
}

static void motion_to_warp(emu_t *emu, int64_t *tw)
{
  for (int k = 0; k < TERMS; k++)
    tw[k] = narrow(emu, emu->theta[k], 12, 20, SITE_TW);
}

// Run one estimation pass over every window of a level
static void estimation_pass(emu_t *emu, const emu_config_t *config, int level, int pass, emu_pass_info_t *info)
{
  int width = L0_WIDTH >> level;
  int height = L0_HEIGHT >> level;
  int lanes = emu->lanes;
  int64_t tw[TERMS];
  motion_to_warp(emu, tw);

  memset(info, 0, sizeof *info);
  info->frame_number = emu->frame_number;
  info->level = level;
  info->pass = pass;
  info->residual_shift = config->level[level].residual_shift;
  memcpy(info->theta_before, emu->theta, sizeof emu->theta);

  int64_t acc[ACCUMULATORS] = {0};
  for (int y = 0; y <= height - 2; y++)
    for (int x0 = 0; x0 <= width - 2; x0 += lanes) {
      emu_window_t group[MAX_LANES];
      memset(group, 0, sizeof group);

      for (int lane = 0; lane < lanes; lane++) {
        emu_window_t *w = &group[lane];
        w->level = level;
        w->pass = pass;
        w->x = x0 + lane;
        w->y = y;
        w->lane = lane;
        w->has_window = w->x <= width - 2;
        if (!w->has_window)
          continue;
        info->windows++;
        w->rho = emu->depth[y << level][w->x << level];
        warp(emu, config, tw, w);
      }

      resolve_group(emu, group, lanes, &info->out_of_frame, &info->conflicts);

      int64_t sum[ACCUMULATORS] = {0};
      for (int lane = 0; lane < lanes; lane++) {
        emu_window_t *w = &group[lane];
        if (!w->has_window)
          continue;
        gradient(emu, emu->current[level], w);
        if (w->served) {
          sample(emu, emu->previous[level], config->level[level].residual_shift, w);
          terms(emu, config->level[level].term_shift, w);
          info->served++;
          info->residual_sum += w->residual < 0 ? -w->residual : w->residual;
          int n = 0;
          for (int i = 0; i < TERMS; i++)
            for (int j = i; j < TERMS; j++)
              sum[n++] += w->c[i] * w->c[j];
          for (int k = 0; k < TERMS; k++)
            sum[MATRIX_TERMS + k] += w->c[k] * w->residual;
        }
        if (trace_match(emu, w))
          print_window(emu, w, tw);
      }

      for (int n = 0; n < ACCUMULATORS; n++)
        acc[n] = wrap48(acc[n] + sum[n]);
    }

  memcpy(info->acc, acc, sizeof acc);
  solve(emu, config, level, acc, &info->solve);
  memcpy(info->theta_after, emu->theta, sizeof emu->theta);
}

static void emit(emu_t *emu, int tuser, int tlast, uint64_t data)
{
  if (emu->hooks.on_beat)
    emu->hooks.on_beat(emu->hooks.context, tuser, tlast, data);
}

// Run the final pass and stream the results and record
static void final_pass(emu_t *emu, const emu_config_t *config, int no_previous, int failed_solves)
{
  int per_cycle = emu->lanes >= 2 ? 2 : 1;
  int residual_shift = config->level[0].residual_shift;
  int64_t tw[TERMS];
  motion_to_warp(emu, tw);
  int64_t closing = -tw[2];
  int64_t total = 0;

  emu_pass_info_t info;
  memset(&info, 0, sizeof info);
  info.frame_number = emu->frame_number;
  info.level = 0;
  info.pass = FINAL_PASS;
  info.residual_shift = residual_shift;

  for (int y = 0; y < L0_HEIGHT; y++)
    for (int x0 = 0; x0 < L0_WIDTH; x0 += per_cycle) {
      emu_window_t group[2];
      memset(group, 0, sizeof group);

      for (int lane = 0; lane < per_cycle; lane++) {
        emu_window_t *w = &group[lane];
        w->level = 0;
        w->pass = FINAL_PASS;
        w->x = x0 + lane;
        w->y = y;
        w->lane = lane;
        w->rho = emu->depth[y][w->x];
        w->has_window = !no_previous && w->x <= L0_WIDTH - 2 && y <= L0_HEIGHT - 2;
        if (!w->has_window)
          continue;
        info.windows++;
        warp(emu, config, tw, w);
      }

      resolve_group(emu, group, per_cycle, &info.out_of_frame, &info.conflicts);

      for (int lane = 0; lane < per_cycle; lane++) {
        emu_window_t *w = &group[lane];
        if (no_previous) {
          w->rho_new = config->rho_init;
        } else if (w->has_window && w->served) {
          info.served++;
          gradient(emu, emu->current[0], w);
          sample(emu, emu->previous[0], residual_shift, w);
          info.residual_sum += w->residual < 0 ? -w->residual : w->residual;
          w->a = narrow(emu, w->gx * w->au + w->gy * w->av, 8, 16, SITE_DEPTH_A);
          w->d = narrow(emu, w->residual * w->a * config->depth_gain, config->depth_shift, 18, SITE_DEPTH_D);
          int64_t value = w->rho - w->d;
          if (value < config->rho_min) {
            value = config->rho_min;
            emu->events[EVENT_RHO_MIN]++;
          }
          if (value > config->rho_max) {
            value = config->rho_max;
            emu->events[EVENT_RHO_MAX]++;
          }
          w->rho_new = value;
        } else {
          if (w->has_window) {
            gradient(emu, emu->current[0], w);
            emu->events[EVENT_FINAL_DROPPED]++;
          }
          w->rho_new = w->rho;
        }

        if (w->has_window && !no_previous && closing <= 0)
          emu->events[EVENT_TTC_NO_MOTION]++;
        if (!w->has_window || no_previous || closing <= 0 || w->rho_new == 0)
          w->ttc = 0xFFFF;
        else
          time_to_contact(emu, config->focal, closing, w);

        if (w->has_window && trace_match(emu, w))
          print_window(emu, w, tw);

        emu->depth[y][w->x] = (uint16_t)w->rho_new;
        emu->ttc[y][w->x] = (uint16_t)w->ttc;
        total += w->rho_new;
      }
    }

  if (emu->hooks.on_pass)
    emu->hooks.on_pass(emu->hooks.context, &info);

  // Stream the map, two pixels a beat
  for (int y = 0; y < L0_HEIGHT; y++)
    for (int x = 0; x < L0_WIDTH; x += 2) {
      uint64_t low = emu->depth[y][x] | (uint64_t)emu->ttc[y][x] << 16;
      uint64_t high = emu->depth[y][x + 1] | (uint64_t)emu->ttc[y][x + 1] << 16;
      emit(emu, x == 0 && y == 0, 0, low | high << 32);
    }

  // Stream the record
  int64_t rho_mean = emu_rne(total * 3495, 26);
  int64_t divergence = narrow(emu, rho_mean * closing, 12, 32, SITE_DIVERGENCE);
  uint32_t flags = (no_previous ? 1u : 0u) | (failed_solves ? 2u : 0u) | (uint32_t)(failed_solves & 15) << 4;
  uint64_t record[RECORD_BEATS];
  record[0] = emu->frame_number | (uint64_t)flags << 32;
  for (int k = 0; k < 3; k++)
    record[1 + k] = (uint32_t)emu->theta[2 * k] | (uint64_t)(uint32_t)emu->theta[2 * k + 1] << 32;
  record[4] = (uint32_t)divergence | (uint64_t)(rho_mean & 0xFFFF) << 32;
  for (int k = 0; k < RECORD_BEATS; k++)
    emit(emu, 0, k == RECORD_BEATS - 1, record[k]);

  // Raise the record's interrupts
  emu->int_status |= INT_FRAME_DONE | (flags & 2u ? INT_SOLVE_FAILED : 0u);

  if (emu->hooks.on_frame) {
    emu_frame_info_t frame;
    memset(&frame, 0, sizeof frame);
    frame.frame_number = emu->frame_number;
    frame.offered_index = emu->offered - 1;
    frame.no_previous = no_previous;
    frame.failed_solves = failed_solves;
    frame.flags = flags;
    memcpy(frame.theta, emu->theta, sizeof emu->theta);
    frame.divergence = divergence;
    frame.rho_mean = rho_mean;
    frame.depth = (const uint16_t (*)[L0_WIDTH])emu->depth;
    frame.ttc = (const uint16_t (*)[L0_WIDTH])emu->ttc;
    emu->hooks.on_frame(emu->hooks.context, &frame);
  }
}

// Run one accepted frame
static void process_frame(emu_t *emu)
{
  const emu_config_t *config = &emu->frame_config;
  int no_previous = !emu->has_previous;
  int failed_solves = 0;

  memcpy(emu->current[0], emu->incoming, sizeof emu->incoming);
  build_pyramid(emu->current);

  if (no_previous) {
    memset(emu->theta, 0, sizeof emu->theta);
  } else {
    for (int level = LEVELS - 1; level >= 0; level--)
      for (int pass = 0; pass < config->passes[level]; pass++) {
        emu_pass_info_t info;
        estimation_pass(emu, config, level, pass, &info);
        if (info.solve.failed)
          failed_solves++;
        if (emu->hooks.dump)
          dump_pass(emu, &info);
        if (emu->hooks.on_pass)
          emu->hooks.on_pass(emu->hooks.context, &info);
      }
  }

  final_pass(emu, config, no_previous, failed_solves);

  memcpy(emu->previous, emu->current, sizeof emu->current);
  emu->has_previous = 1;
  emu->frame_number++;
}

// Drop the frame in progress
static void malformed(emu_t *emu)
{
  emu->in_frame = 0;
  emu->has_previous = 0;
  emu->malformed_frames++;
  emu->int_status |= INT_MALFORMED;
}

// Take one pixel beat
void emu_pixel_beat(emu_t *emu, int tuser, int tlast, uint64_t data)
{
  if (tuser) {
    if (emu->in_frame)
      malformed(emu);
    emu->in_frame = 1;
    emu->beat = 0;
    emu->offered++;
    emu_decode(emu->committed, &emu->frame_config);
  }
  if (!emu->in_frame)
    return;

  int line = emu->beat / BEATS_PER_LINE;
  int column = emu->beat % BEATS_PER_LINE;
  if (tlast != (column == BEATS_PER_LINE - 1)) {
    malformed(emu);
    return;
  }
  for (int k = 0; k < 8; k++)
    emu->incoming[line][column * 8 + k] = (uint8_t)(data >> (8 * k));

  emu->beat++;
  if (emu->beat == FRAME_BEATS) {
    emu->in_frame = 0;
    process_frame(emu);
  }
}
