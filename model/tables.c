// ============================================================================
// tables.c
// Angles, interpolation filter and transform matrices
// ============================================================================

#include "ipred_model.h"

// ============================================================================
// Angular modes
// ============================================================================

// Indexed by mode. Modes 0 and 1 are not angular and are never looked up.
const int intra_angle[MODE_MAX + 1] = {
    0,   0,
   32,  29,  26,  23,  20,  18,  16,  14,  12,  10,   8,   6,   4,   3,   2,   1,
    0,  -1,  -2,  -3,  -4,  -6,  -8, -10, -12, -14, -16, -18, -20, -23, -26, -29,
  -32, -29, -26, -23, -20, -18, -16, -14, -12, -10,  -8,  -6,  -4,  -3,  -2,  -1,
    0,   1,   2,   3,   4,   6,   8,  10,  12,  14,  16,  18,  20,  23,  26,  29,
   32
};

const int filter_taps[32][4] = {
  {  0, 64,  0,  0 }, { -1, 63,  2,  0 }, { -2, 62,  4,  0 }, { -2, 60,  7, -1 },
  { -2, 58, 10, -2 }, { -3, 57, 12, -2 }, { -4, 56, 14, -2 }, { -4, 55, 15, -2 },
  { -4, 54, 16, -2 }, { -5, 53, 18, -2 }, { -6, 52, 20, -2 }, { -6, 49, 24, -3 },
  { -6, 46, 28, -4 }, { -5, 44, 29, -4 }, { -4, 42, 30, -4 }, { -4, 39, 33, -4 },
  { -4, 36, 36, -4 }, { -4, 33, 39, -4 }, { -4, 30, 42, -4 }, { -4, 29, 44, -5 },
  { -4, 28, 46, -6 }, { -3, 24, 49, -6 }, { -2, 20, 52, -6 }, { -2, 18, 53, -5 },
  { -2, 16, 54, -4 }, { -2, 15, 55, -4 }, { -2, 14, 56, -4 }, { -2, 12, 57, -3 },
  { -2, 10, 58, -2 }, { -1,  7, 60, -2 }, {  0,  4, 62, -2 }, {  0,  2, 63, -1 }
};

// ============================================================================
// Transform generators
// ============================================================================

static const int dct2_cosine[33] = {
  64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
  64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13,  9,  4,
   0
};

static const int dst7_sine_4[4] = { 29, 55, 74, 84 };
static const int dst7_sine_8[8] = { 17, 32, 46, 60, 71, 78, 85, 86 };
static const int dst7_sine_16[16] = {
   8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88
};
// Entry 28 is 87, as in ITU-T H.266, section 8.7.4.5.
static const int dst7_sine_32[32] = {
   4,  9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
  66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90
};

static int dct2_entry(int points, int k, int n)
{
  int j = (k * (2 * n + 1) * (32 / points)) % 128;
  if (j <= 32)
    return dct2_cosine[j];
  if (j <= 64)
    return -dct2_cosine[64 - j];
  if (j <= 96)
    return -dct2_cosine[j - 64];
  return dct2_cosine[128 - j];
}

static int dst7_entry(int points, int k, int n)
{
  const int *sine;
  switch (points) {
    case 4:  sine = dst7_sine_4;  break;
    case 8:  sine = dst7_sine_8;  break;
    case 16: sine = dst7_sine_16; break;
    case 32: sine = dst7_sine_32; break;
    default: fatal("no %d-point DST-VII", points); return 0;
  }

  int period = 2 * points + 1;
  int a = ((2 * k + 1) * (n + 1)) % (2 * period);
  if (a == 0 || a == period)
    return 0;
  int sign = 1;
  if (a > period) {
    a -= period;
    sign = -1;
  }
  int index = a <= points ? a : period - a;
  return sign * sine[index - 1];
}

int transform_entry(int type, int points, int k, int n)
{
  switch (type) {
    case TR_DCT2:
      return dct2_entry(points, k, n);
    case TR_DST7:
      return dst7_entry(points, k, n);
    case TR_DCT8:
      return (k & 1 ? -1 : 1) * dst7_entry(points, k, points - 1 - n);
    default:
      fatal("transform type %d", type);
      return 0;
  }
}

// ============================================================================
// Matrix cache
// ============================================================================

// Rows are basis functions k, columns samples n, with a row stride of 32.
static int16_t matrix[3][4][MAX_BLOCK * MAX_BLOCK];
static int     matrix_built[3][4];

const int16_t *transform_matrix(int type, int points)
{
  int size_index;
  switch (points) {
    case 4:  size_index = 0; break;
    case 8:  size_index = 1; break;
    case 16: size_index = 2; break;
    case 32: size_index = 3; break;
    default: fatal("no %d-point transform", points); return 0;
  }
  if (type < TR_DCT2 || type > TR_DCT8)
    fatal("transform type %d", type);

  int16_t *table = matrix[type][size_index];
  if (!matrix_built[type][size_index]) {
    for (int k = 0; k < points; k++)
      for (int n = 0; n < points; n++)
        table[k * MAX_BLOCK + n] = (int16_t)transform_entry(type, points, k, n);
    matrix_built[type][size_index] = 1;
  }
  return table;
}
