// Synthetic scene renderer
#ifndef EMU_SCENE_H
#define EMU_SCENE_H

#include <stdint.h>

#include "emu_model.h"

#define SCENE_MAX_FRAMES 16

typedef struct {
  double velocity[3];
  double rotation[3];
} scene_step_t;

typedef struct {
  const char *name;
  double focal;
  double cx;
  double cy;
  int has_wall;
  double wall_distance;
  double wall_yaw;
  double wall_pitch;
  int has_floor;
  double floor_height;
  uint32_t seed;
  double feature_size;
  double contrast;
  int frames;
  scene_step_t step[SCENE_MAX_FRAMES];
} scene_t;

typedef struct {
  uint8_t image[L0_HEIGHT][L0_WIDTH];
  double inverse_depth[L0_HEIGHT][L0_WIDTH];
} scene_frame_t;

void scene_render(const scene_t *scene, int frame, scene_frame_t *out);
void scene_truth(const scene_t *scene, int frame, double theta[TERMS]);
int scene_flow(const scene_t *scene, int frame, double x, double y, double *u, double *v);
void scene_model_flow(const scene_t *scene, const double theta[TERMS], double rho, double x, double y, double *u,
                      double *v);

#endif
