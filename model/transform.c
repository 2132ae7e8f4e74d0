// ============================================================================
// transform.c
// Two-stage inverse transform of one sub-partition
// ============================================================================

#include "ipred_model.h"

#define CLIP16_LOW   (-32768)
#define CLIP16_HIGH  32767
#define SHIFT_FIRST  7
#define SHIFT_SECOND 10

static int32_t clip16(int64_t value, long *clips)
{
  if (value < CLIP16_LOW || value > CLIP16_HIGH)
    (*clips)++;
  return (int32_t)clip_range(value, CLIP16_LOW, CLIP16_HIGH);
}

// Coefficients and residuals are in raster order, width entries a row.
void inverse_transform(int trh, int trv, int width, int height,
                       const int32_t *coef, int32_t *residual,
                       struct transform_counts *counts)
{
  const int16_t *vertical = transform_matrix(trv, height);
  const int16_t *horizontal = transform_matrix(trh, width);
  int32_t middle[MAX_BLOCK * MAX_BLOCK];

  // Vertical stage
  for (int column = 0; column < width; column++) {
    for (int n = 0; n < height; n++) {
      int64_t sum = 0;
      for (int k = 0; k < height; k++)
        sum += (int64_t)vertical[k * MAX_BLOCK + n] * coef[k * width + column];
      int64_t rounded = floor_shift(sum + (1 << (SHIFT_FIRST - 1)), SHIFT_FIRST);
      middle[n * width + column] = clip16(rounded, &counts->clip_first);
    }
  }

  // Horizontal stage
  for (int row = 0; row < height; row++) {
    for (int n = 0; n < width; n++) {
      int64_t sum = 0;
      for (int k = 0; k < width; k++)
        sum += (int64_t)horizontal[k * MAX_BLOCK + n] * middle[row * width + k];
      int64_t rounded = floor_shift(sum + (1 << (SHIFT_SECOND - 1)), SHIFT_SECOND);
      residual[row * width + n] = clip16(rounded, &counts->clip_second);
    }
  }
}
