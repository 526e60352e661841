// Tateyama-EMU reference model
#ifndef EMU_MODEL_H
#define EMU_MODEL_H

#include <stdint.h>
#include <stdio.h>

#define L0_WIDTH 160
#define L0_HEIGHT 120
#define LEVELS 3
#define TERMS 6
#define MATRIX_TERMS 21
#define ACCUMULATORS 27
#define MAX_LANES 3
#define MAX_PASSES 4
#define BEATS_PER_LINE 20
#define FRAME_BEATS 2400
#define MAP_BEATS 9600
#define RECORD_BEATS 5
#define FINAL_PASS (-1)

// Register offsets
#define REG_ID 0x000
#define REG_CTRL 0x004
#define REG_STATUS 0x008
#define REG_INT_STATUS 0x00C
#define REG_INT_ENABLE 0x010
#define REG_FOCAL 0x020
#define REG_INV_FOCAL 0x024
#define REG_CENTER 0x028
#define REG_PASSES 0x02C
#define REG_LEVEL0 0x030
#define REG_LEVEL1 0x034
#define REG_LEVEL2 0x038
#define REG_DAMPING 0x03C
#define REG_DEPTH_GAIN 0x040
#define REG_RHO_INIT 0x044
#define REG_RHO_LIMITS 0x048
#define REG_COUNT 19

// Interrupt bits of INT_STATUS and INT_ENABLE
#define INT_FRAME_DONE 0x1u
#define INT_MALFORMED 0x2u
#define INT_SOLVE_FAILED 0x4u
#define INT_BITS 0x7u

// Saturation sites
enum {
  SITE_XN, SITE_YN, SITE_XX, SITE_YY, SITE_XY,
  SITE_AU, SITE_AV, SITE_BU, SITE_BV, SITE_UF, SITE_VF,
  SITE_GX, SITE_GY, SITE_RESIDUAL, SITE_S,
  SITE_C0, SITE_C1, SITE_C2, SITE_C3, SITE_C4, SITE_C5,
  SITE_A_NORM, SITE_B_NORM, SITE_DAMPED, SITE_D, SITE_E, SITE_L,
  SITE_Y, SITE_Z, SITE_V, SITE_STEP, SITE_THETA, SITE_TW,
  SITE_DEPTH_A, SITE_DEPTH_D, SITE_TTC, SITE_DIVERGENCE,
  SITE_COUNT
};

extern const char *const emu_site_names[SITE_COUNT];

// Branch events, for coverage
enum {
  EVENT_OUT_OF_FRAME, EVENT_CONFLICT, EVENT_FOUR_WORDS, EVENT_SOLVE_FAILED,
  EVENT_RHO_MIN, EVENT_RHO_MAX, EVENT_TTC_NO_MOTION, EVENT_TTC_SMALL_PRODUCT, EVENT_TTC_LARGE_PRODUCT,
  EVENT_FINAL_DROPPED,
  EVENT_COUNT
};

extern const char *const emu_event_names[EVENT_COUNT];

typedef struct {
  int term_shift;
  int residual_shift;
  int normal_shift;
  int update_shift;
} emu_level_config_t;

typedef struct {
  int64_t focal;
  int64_t inv_focal;
  int64_t cx2;
  int64_t cy2;
  int passes[LEVELS];
  emu_level_config_t level[LEVELS];
  int64_t damping;
  int64_t depth_gain;
  int depth_shift;
  int64_t rho_init;
  int64_t rho_min;
  int64_t rho_max;
} emu_config_t;

// Every intermediate of one window
typedef struct {
  int level;
  int pass;
  int x;
  int y;
  int lane;
  int has_window;
  int64_t rho;
  int64_t dx, dy, xn, yn, xx, yy, xy;
  int64_t au, av, bu, bv, uf, vf;
  int64_t px, py, ix, iy, fx, fy;
  int in_frame;
  int served;
  int words;
  int bank[4];
  int address[4];
  int64_t c00, c01, c10, c11;
  int64_t p00, p01, p10, p11;
  int64_t gx, gy, ic, top, bottom, ip, residual;
  int64_t s;
  int64_t t[TERMS];
  int64_t c[TERMS];
  int64_t a, d, rho_new, k, e, m, table, v, ttc;
} emu_window_t;

// Solver values of one solve
typedef struct {
  int64_t a[TERMS][TERMS];
  int64_t b[TERMS];
  int64_t d[TERMS];
  int64_t e[TERMS][TERMS];
  int64_t l[TERMS][TERMS];
  int64_t y[TERMS];
  int64_t z[TERMS];
  int64_t v[TERMS];
  int failed;
  int failed_column;
} emu_solve_t;

typedef struct {
  uint32_t frame_number;
  int level;
  int pass;
  int64_t windows;
  int64_t out_of_frame;
  int64_t conflicts;
  int64_t served;
  int64_t residual_sum;
  int residual_shift;
  int64_t acc[ACCUMULATORS];
  emu_solve_t solve;
  int64_t theta_before[TERMS];
  int64_t theta_after[TERMS];
} emu_pass_info_t;

typedef struct {
  uint32_t frame_number;
  int offered_index;
  int no_previous;
  int failed_solves;
  uint32_t flags;
  int64_t theta[TERMS];
  int64_t divergence;
  int64_t rho_mean;
  const uint16_t (*depth)[L0_WIDTH];
  const uint16_t (*ttc)[L0_WIDTH];
} emu_frame_info_t;

typedef struct emu emu_t;

typedef void (*emu_beat_fn)(void *context, int tuser, int tlast, uint64_t data);
typedef void (*emu_pass_fn)(void *context, const emu_pass_info_t *info);
typedef void (*emu_frame_fn)(void *context, const emu_frame_info_t *info);

// Outputs and debug settings, kept over a reset
typedef struct {
  emu_beat_fn on_beat;
  emu_pass_fn on_pass;
  emu_frame_fn on_frame;
  void *context;
  FILE *log;
  int trace_enabled;
  uint32_t trace_frame;
  int trace_level;
  int trace_pass;
  int trace_x;
  int trace_y;
  int dump;
} emu_hooks_t;

struct emu {
  int lanes;

  // register bank
  uint32_t working[REG_COUNT];
  uint32_t committed[REG_COUNT];
  uint32_t int_status;
  uint32_t int_enable;

  // pixel stream
  int in_frame;
  int beat;
  int offered;
  emu_config_t frame_config;
  uint8_t incoming[L0_HEIGHT][L0_WIDTH];
  uint32_t malformed_frames;

  // core state
  int has_previous;
  uint8_t current[LEVELS][L0_HEIGHT][L0_WIDTH];
  uint8_t previous[LEVELS][L0_HEIGHT][L0_WIDTH];
  int64_t theta[TERMS];
  uint16_t depth[L0_HEIGHT][L0_WIDTH];
  uint16_t ttc[L0_HEIGHT][L0_WIDTH];
  uint32_t frame_number;

  // coverage counters since the reset
  int64_t saturations[SITE_COUNT];
  int64_t events[EVENT_COUNT];

  emu_hooks_t hooks;
};

int64_t emu_rne(int64_t value, int shift);
int64_t emu_sat(int64_t value, int bits);
int64_t emu_div(int64_t a, int64_t d);

void emu_reset(emu_t *emu, int lanes);
int emu_apb_write(emu_t *emu, uint32_t address, uint32_t data);
void emu_commit(emu_t *emu);
int emu_irq(const emu_t *emu);
void emu_decode(const uint32_t *registers, emu_config_t *config);
void emu_pixel_beat(emu_t *emu, int tuser, int tlast, uint64_t data);

#endif
