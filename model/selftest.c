// ============================================================================
// selftest.c
// Model tables and arithmetic against hand values
// ============================================================================

#include <stdio.h>
#include <string.h>

#include "ipred_model.h"

static int failures;

static void expect(int got, int want, const char *what, int i, int j)
{
  if (got != want) {
    printf("selftest: %s [%d][%d] is %d, expected %d\n", what, i, j, got, want);
    failures++;
  }
}

// ============================================================================
// Transform matrices
// ============================================================================

static const int dst7_4[4][4] = {
  { 29,  55,  74,  84 },
  { 74,  74,   0, -74 },
  { 84, -29, -74,  55 },
  { 55, -84,  74, -29 }
};

static const int dct8_4[4][4] = {
  { 84,  74,  55,  29 },
  { 74,   0, -74, -74 },
  { 55, -74, -29,  84 },
  { 29, -74,  84, -55 }
};

static const int dct2_4[4][4] = {
  { 64,  64,  64,  64 },
  { 83,  36, -36, -83 },
  { 64, -64, -64,  64 },
  { 36, -83,  83, -36 }
};

static const int dct2_8[8][8] = {
  { 64,  64,  64,  64,  64,  64,  64,  64 },
  { 89,  75,  50,  18, -18, -50, -75, -89 },
  { 83,  36, -36, -83, -83, -36,  36,  83 },
  { 75, -18, -89, -50,  50,  89,  18, -75 },
  { 64, -64, -64,  64,  64, -64, -64,  64 },
  { 50, -89,  18,  75, -75, -18,  89, -50 },
  { 36, -83,  83, -36, -36,  83, -83,  36 },
  { 18, -50,  75, -89,  89, -75,  50, -18 }
};

static const int dst7_8_rows[2][8] = {
  { 17, 32, 46, 60, 71, 78, 85,  86 },
  { 46, 78, 86, 71, 32, -17, -60, -85 }
};

static const int dct2_16_row1[16] = {
  90, 87, 80, 70, 57, 43, 25, 9, -9, -25, -43, -57, -70, -80, -87, -90
};

static const int dct2_32_row1[16] = {
  90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4
};

static const int dst7_16_row0[16] = {
   8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88
};

static const int dst7_32_row0[32] = {
   4,  9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
  66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90
};

static const int dct8_8_row0[8] = { 86, 85, 78, 71, 60, 46, 32, 17 };

static const int dct8_16_row0[16] = {
  88, 88, 87, 85, 81, 77, 73, 68, 62, 55, 48, 40, 33, 25, 17, 8
};

static const int dct8_32_row0[8] = { 90, 90, 89, 88, 87, 86, 85, 84 };

static void check_matrices(void)
{
  for (int k = 0; k < 4; k++) {
    for (int n = 0; n < 4; n++) {
      expect(transform_entry(TR_DST7, 4, k, n), dst7_4[k][n], "DST-VII 4", k, n);
      expect(transform_entry(TR_DCT8, 4, k, n), dct8_4[k][n], "DCT-VIII 4", k, n);
      expect(transform_entry(TR_DCT2, 4, k, n), dct2_4[k][n], "DCT-II 4", k, n);
    }
  }
  for (int k = 0; k < 8; k++)
    for (int n = 0; n < 8; n++)
      expect(transform_entry(TR_DCT2, 8, k, n), dct2_8[k][n], "DCT-II 8", k, n);
  for (int k = 0; k < 2; k++)
    for (int n = 0; n < 8; n++)
      expect(transform_entry(TR_DST7, 8, k, n), dst7_8_rows[k][n], "DST-VII 8", k, n);
  for (int n = 0; n < 8; n++) {
    expect(transform_entry(TR_DCT8, 8, 0, n), dct8_8_row0[n], "DCT-VIII 8", 0, n);
    expect(transform_entry(TR_DCT8, 32, 0, n), dct8_32_row0[n], "DCT-VIII 32", 0, n);
  }
  for (int n = 0; n < 16; n++) {
    expect(transform_entry(TR_DST7, 16, 0, n), dst7_16_row0[n], "DST-VII 16", 0, n);
    expect(transform_entry(TR_DCT8, 16, 0, n), dct8_16_row0[n], "DCT-VIII 16", 0, n);
  }
  for (int n = 0; n < 32; n++)
    expect(transform_entry(TR_DST7, 32, 0, n), dst7_32_row0[n], "DST-VII 32", 0, n);
  for (int n = 0; n < 16; n++) {
    expect(transform_entry(TR_DCT2, 16, 1, n), dct2_16_row1[n], "DCT-II 16", 1, n);
    expect(transform_entry(TR_DCT2, 32, 1, n), dct2_32_row1[n], "DCT-II 32", 1, n);
  }

  // The cached matrix must agree with the generator
  static const int sizes[4] = { 4, 8, 16, 32 };
  for (int type = TR_DCT2; type <= TR_DCT8; type++) {
    for (int s = 0; s < 4; s++) {
      const int16_t *table = transform_matrix(type, sizes[s]);
      for (int k = 0; k < sizes[s]; k++)
        for (int n = 0; n < sizes[s]; n++)
          expect(table[k * MAX_BLOCK + n], transform_entry(type, sizes[s], k, n),
                 "cached matrix", k, n);
    }
  }
}

// ============================================================================
// Angles and filter
// ============================================================================

static void check_angles_and_filter(void)
{
  static const int mode[9] = { 2, 10, 18, 26, 34, 42, 50, 58, 66 };
  static const int angle[9] = { 32, 12, 0, -12, -32, -12, 0, 12, 32 };
  for (int i = 0; i < 9; i++)
    expect(intra_angle[mode[i]], angle[i], "angle of mode", mode[i], 0);

  for (int m = MODE_MIN; m <= MODE_MAX; m++)
    expect(intra_angle[m], intra_angle[68 - m], "angle symmetry about 34", m, 0);
  for (int m = MODE_MIN; m <= 34; m++)
    expect(intra_angle[m], -intra_angle[36 - m], "angle symmetry about 18", m, 0);

  static const int phase[5] = { 0, 8, 16, 24, 31 };
  static const int taps[5][4] = {
    {  0, 64,  0,  0 },
    { -4, 54, 16, -2 },
    { -4, 36, 36, -4 },
    { -2, 16, 54, -4 },
    {  0,  2, 63, -1 }
  };
  for (int i = 0; i < 5; i++)
    for (int t = 0; t < 4; t++)
      expect(filter_taps[phase[i]][t], taps[i][t], "filter phase", phase[i], t);

  for (int f = 0; f < 32; f++) {
    int sum = 0;
    for (int t = 0; t < 4; t++)
      sum += filter_taps[f][t];
    expect(sum, 64, "filter gain", f, 0);
    if (f > 0)
      for (int t = 0; t < 4; t++)
        expect(filter_taps[f][t], filter_taps[32 - f][3 - t], "filter mirror", f, t);
  }
}

// ============================================================================
// Prediction of single samples
// ============================================================================

static void check_prediction(void)
{
  struct ref_line line;
  memset(&line, 0, sizeof line);
  line.length = 12;
  line.row[0] = 50;
  line.column[0] = 50;
  for (int i = 1; i <= line.length; i++) {
    line.row[i] = (int16_t)(100 + i);
    line.column[i] = (int16_t)(200 + i);
  }

  expect(predict_sample(&line, 50, 2, 3), 103, "mode 50 at", 2, 3);
  expect(predict_sample(&line, 18, 2, 3), 204, "mode 18 at", 2, 3);
  expect(predict_sample(&line, 66, 1, 2), 105, "mode 66 at", 1, 2);
  expect(predict_sample(&line, 2, 1, 2), 205, "mode 2 at", 1, 2);
  expect(predict_sample(&line, 34, 3, 1), 102, "mode 34 at", 3, 1);
  expect(predict_sample(&line, 34, 0, 2), 202, "mode 34 at", 0, 2);
  expect(predict_sample(&line, 34, 0, 0), 50, "mode 34 at", 0, 0);
  expect(predict_sample(&line, 51, 0, 0), 102, "mode 51 at", 0, 0);

  // Substitution with only the above line present
  static struct unit_ctx unit;
  memset(&unit, 0, sizeof unit);
  unit.avail_above = 1;
  for (int x = 0; x < UNIT_SIZE; x++)
    unit.above[LB_LINES - 1][x - ABOVE_FIRST_X] = (int16_t)(300 + x);
  reference_line(&unit, 0, 0, 1, 12, &line);
  expect(line.column[5], 300, "substituted column", 5, 0);
  expect(line.row[0], 300, "substituted corner", 0, 0);
  expect(line.row[4], 303, "above row", 4, 0);
  expect(line.available, 12, "available samples", 0, 0);

  unit.avail_above = 0;
  reference_line(&unit, 0, 0, 1, 12, &line);
  expect(line.row[3], SAMPLE_MID, "empty line row", 3, 0);
  expect(line.column[7], SAMPLE_MID, "empty line column", 7, 0);
}

// ============================================================================
// Cost, weights and transform
// ============================================================================

static void check_cost_and_transform(void)
{
  int flat[2][4] = { { 1, 1, 1, 1 }, { 1, 1, 1, 1 } };
  int single[4][2] = { { 1, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 } };
  expect((int)satd_2x4(flat), 8, "SATD of flat 2x4", 0, 0);
  expect((int)satd_4x2(single), 8, "SATD of impulse 4x2", 0, 0);

  expect(fusion_weight(100, 150), 38, "fusion weight 100 150", 0, 0);
  expect(fusion_weight(7, 7), 32, "fusion weight 7 7", 0, 0);
  expect(fusion_weight(10, 19), 42, "fusion weight 10 19", 0, 0);

  int32_t coef[MAX_BLOCK * MAX_BLOCK];
  int32_t residual[MAX_BLOCK * MAX_BLOCK];
  struct transform_counts counts;

  // DC only
  memset(coef, 0, sizeof coef);
  coef[0] = 64;
  memset(&counts, 0, sizeof counts);
  inverse_transform(TR_DCT2, TR_DCT2, 4, 4, coef, residual, &counts);
  for (int i = 0; i < 16; i++)
    expect(residual[i], 2, "DC residual", i, 0);

  // First-stage clip on column 0
  memset(coef, 0, sizeof coef);
  for (int k = 0; k < 4; k++)
    coef[4 * k] = 32767;
  memset(&counts, 0, sizeof counts);
  inverse_transform(TR_DCT2, TR_DCT2, 4, 4, coef, residual, &counts);
  expect(residual[0], 2048, "clipped row 0", 0, 0);
  expect(residual[3], 2048, "clipped row 0", 0, 3);
  expect(residual[4], -752, "row 1", 1, 0);
  expect((int)counts.clip_first, 1, "first-stage clips", 0, 0);
  expect((int)counts.clip_second, 0, "second-stage clips", 0, 0);

  // Second-stage clip on a 32x4 block of maximum coefficients
  for (int i = 0; i < 128; i++)
    coef[i] = 32767;
  memset(&counts, 0, sizeof counts);
  inverse_transform(TR_DCT2, TR_DCT2, 32, 4, coef, residual, &counts);
  expect(residual[0], 32767, "second-stage clip", 0, 0);
  expect(counts.clip_second > 0, 1, "second-stage clips seen", 0, 0);
}

int run_selftest(void)
{
  failures = 0;
  check_matrices();
  check_angles_and_filter();
  check_prediction();
  check_cost_and_transform();
  if (failures) {
    printf("selftest: FAIL, %d mismatches\n", failures);
    return 1;
  }
  printf("selftest: PASS\n");
  return 0;
}
