// Synthetic scene renderer
#include <math.h>
#include <string.h>

#include "emu_scene.h"

#define SUBSAMPLES 4
#define OCTAVES 4

// Sine and cosine by series, so that frames do not depend on the C library
static double series_sine(double x)
{
  double term = x;
  double sum = x;
  for (int n = 1; n < 12; n++) {
    term *= -x * x / ((2 * n) * (2 * n + 1));
    sum += term;
  }
  return sum;
}

static double series_cosine(double x)
{
  double term = 1.0;
  double sum = 1.0;
  for (int n = 1; n < 12; n++) {
    term *= -x * x / ((2 * n - 1) * (2 * n));
    sum += term;
  }
  return sum;
}

static void multiply(const double a[3][3], const double b[3][3], double out[3][3])
{
  double product[3][3];
  for (int i = 0; i < 3; i++)
    for (int j = 0; j < 3; j++)
      product[i][j] = a[i][0] * b[0][j] + a[i][1] * b[1][j] + a[i][2] * b[2][j];
  memcpy(out, product, sizeof product);
}

static void apply(const double m[3][3], const double v[3], double out[3])
{
  double result[3];
  for (int i = 0; i < 3; i++)
    result[i] = m[i][0] * v[0] + m[i][1] * v[1] + m[i][2] * v[2];
  memcpy(out, result, sizeof result);
}

static double dot(const double a[3], const double b[3])
{
  return a[0] * b[0] + a[1] * b[1] + a[2] * b[2];
}

// Rotation matrix of a rotation vector (Rodrigues)
static void exponential(const double w[3], double out[3][3])
{
  double angle = sqrt(dot(w, w));
  double axis[3] = {0.0, 0.0, 0.0};
  if (angle > 0.0)
    for (int i = 0; i < 3; i++)
      axis[i] = w[i] / angle;
  double s = series_sine(angle);
  double c = series_cosine(angle);
  double k[3][3] = {
    {0.0, -axis[2], axis[1]},
    {axis[2], 0.0, -axis[0]},
    {-axis[1], axis[0], 0.0},
  };
  for (int i = 0; i < 3; i++)
    for (int j = 0; j < 3; j++) {
      double k2 = k[i][0] * k[0][j] + k[i][1] * k[1][j] + k[i][2] * k[2][j];
      out[i][j] = (i == j ? 1.0 : 0.0) + s * k[i][j] + (1.0 - c) * k2;
    }
}

// Camera pose of a frame, camera to world
static void pose(const scene_t *scene, int frame, double rotation[3][3], double centre[3])
{
  double r[3][3] = {{1, 0, 0}, {0, 1, 0}, {0, 0, 1}};
  double c[3] = {0.0, 0.0, 0.0};
  for (int k = 1; k <= frame; k++) {
    double step[3];
    apply(r, scene->step[k].velocity, step);
    for (int i = 0; i < 3; i++)
      c[i] += step[i];
    double increment[3][3];
    exponential(scene->step[k].rotation, increment);
    multiply(r, increment, r);
  }
  memcpy(rotation, r, sizeof r);
  memcpy(centre, c, sizeof c);
}

// Lattice value in -1 .. 1
static double lattice(int64_t i, int64_t j, uint32_t seed)
{
  uint32_t h = seed * 0x9E3779B1u;
  h ^= (uint32_t)i * 0x85EBCA77u;
  h = (h << 13) | (h >> 19);
  h ^= (uint32_t)j * 0xC2B2AE3Du;
  h ^= h >> 16;
  h *= 0x7FEB352Du;
  h ^= h >> 15;
  h *= 0x846CA68Bu;
  h ^= h >> 16;
  return (double)(h & 0xFFFFFF) / 8388607.5 - 1.0;
}

static double fade(double t)
{
  return t * t * t * (t * (t * 6.0 - 15.0) + 10.0);
}

static double value_noise(double s, double t, uint32_t seed)
{
  double fs = floor(s);
  double ft = floor(t);
  int64_t i = (int64_t)fs;
  int64_t j = (int64_t)ft;
  double u = fade(s - fs);
  double v = fade(t - ft);
  double a = lattice(i, j, seed);
  double b = lattice(i + 1, j, seed);
  double c = lattice(i, j + 1, seed);
  double d = lattice(i + 1, j + 1, seed);
  return a + (b - a) * u + (c - a) * v + (a - b - c + d) * u * v;
}

// Texture intensity at plane coordinates
static double texture(const scene_t *scene, double s, double t, uint32_t seed)
{
  static const double scale[OCTAVES] = {8.0, 4.0, 2.0, 1.0};
  static const double weight[OCTAVES] = {0.40, 0.30, 0.20, 0.10};
  double sum = 0.0;
  for (int o = 0; o < OCTAVES; o++) {
    double size = scene->feature_size * scale[o];
    sum += weight[o] * value_noise(s / size + 0.37 * o, t / size + 0.71 * o, seed + 101u * (uint32_t)o);
  }
  return 128.0 + scene->contrast * sum;
}

// Nearest plane along a ray, returning its camera depth or 0 for sky
static double trace_ray(const scene_t *scene, const double origin[3], const double direction[3], double *intensity)
{
  double best = 0.0;
  *intensity = 190.0;

  if (scene->has_wall) {
    double cy = series_cosine(scene->wall_yaw), sy = series_sine(scene->wall_yaw);
    double cp = series_cosine(scene->wall_pitch), sp = series_sine(scene->wall_pitch);
    double normal[3] = {sy * cp, -sp, -cy * cp};
    double axis_s[3] = {cy, 0.0, sy};
    double axis_t[3] = {sy * sp, cp, -cy * sp};
    double point[3] = {0.0, 0.0, scene->wall_distance};
    double offset[3] = {point[0] - origin[0], point[1] - origin[1], point[2] - origin[2]};
    double denominator = dot(normal, direction);
    if (denominator != 0.0) {
      double t = dot(normal, offset) / denominator;
      if (t > 0.0 && (best == 0.0 || t < best)) {
        double hit[3] = {origin[0] + t * direction[0] - point[0], origin[1] + t * direction[1] - point[1],
                         origin[2] + t * direction[2] - point[2]};
        best = t;
        *intensity = texture(scene, dot(hit, axis_s), dot(hit, axis_t), scene->seed);
      }
    }
  }

  if (scene->has_floor && direction[1] > 0.0) {
    double t = (scene->floor_height - origin[1]) / direction[1];
    if (t > 0.0 && (best == 0.0 || t < best)) {
      best = t;
      *intensity = texture(scene, origin[0] + t * direction[0], origin[2] + t * direction[2], scene->seed + 7919u);
    }
  }
  return best;
}

void scene_render(const scene_t *scene, int frame, scene_frame_t *out)
{
  double rotation[3][3], centre[3];
  pose(scene, frame, rotation, centre);

  for (int y = 0; y < L0_HEIGHT; y++)
    for (int x = 0; x < L0_WIDTH; x++) {
      double sum = 0.0;
      for (int sy = 0; sy < SUBSAMPLES; sy++)
        for (int sx = 0; sx < SUBSAMPLES; sx++) {
          double u = x + (sx + 0.5) / SUBSAMPLES - 0.5;
          double v = y + (sy + 0.5) / SUBSAMPLES - 0.5;
          double ray[3] = {(u - scene->cx) / scene->focal, (v - scene->cy) / scene->focal, 1.0};
          double direction[3], intensity;
          apply(rotation, ray, direction);
          trace_ray(scene, centre, direction, &intensity);
          sum += intensity;
        }
      double value = floor(sum / (SUBSAMPLES * SUBSAMPLES) + 0.5);
      out->image[y][x] = (uint8_t)(value < 0.0 ? 0.0 : value > 255.0 ? 255.0 : value);

      double ray[3] = {(x - scene->cx) / scene->focal, (y - scene->cy) / scene->focal, 1.0};
      double direction[3], intensity;
      apply(rotation, ray, direction);
      double depth = trace_ray(scene, centre, direction, &intensity);
      out->inverse_depth[y][x] = depth > 0.0 ? 1.0 / depth : 0.0;
    }
}

// First-order motion from frame - 1 to frame, in L0 pixels
void scene_truth(const scene_t *scene, int frame, double theta[TERMS])
{
  for (int i = 0; i < 3; i++) {
    theta[i] = frame > 0 ? -scene->focal * scene->step[frame].velocity[i] : 0.0;
    theta[3 + i] = frame > 0 ? -scene->focal * scene->step[frame].rotation[i] : 0.0;
  }
}

// Exact displacement of a frame's pixel into the frame before, 0 where no plane is seen
int scene_flow(const scene_t *scene, int frame, double x, double y, double *u, double *v)
{
  double rotation[3][3], centre[3], before[3][3], before_centre[3];
  pose(scene, frame, rotation, centre);
  pose(scene, frame - 1, before, before_centre);

  double ray[3] = {(x - scene->cx) / scene->focal, (y - scene->cy) / scene->focal, 1.0};
  double direction[3], intensity;
  apply(rotation, ray, direction);
  double depth = trace_ray(scene, centre, direction, &intensity);
  if (depth <= 0.0)
    return 0;

  double offset[3], point[3];
  for (int i = 0; i < 3; i++)
    offset[i] = centre[i] + depth * direction[i] - before_centre[i];
  for (int i = 0; i < 3; i++)
    point[i] = before[0][i] * offset[0] + before[1][i] * offset[1] + before[2][i] * offset[2];
  *u = scene->cx + scene->focal * point[0] / point[2] - x;
  *v = scene->cy + scene->focal * point[1] / point[2] - y;
  return 1;
}

// First-order flow of a motion in L0 pixels, as the warp forms it
void scene_model_flow(const scene_t *scene, const double theta[TERMS], double rho, double x, double y, double *u,
                      double *v)
{
  double xn = (x - scene->cx) / scene->focal, yn = (y - scene->cy) / scene->focal;
  *u = rho * (xn * theta[2] - theta[0]) + theta[3] * xn * yn - theta[4] * (1.0 + xn * xn) + theta[5] * yn;
  *v = rho * (yn * theta[2] - theta[1]) + theta[3] * (1.0 + yn * yn) - theta[4] * xn * yn - theta[5] * xn;
}
