// ============================================================================
// predict.c
// Reference lines, template cost, ranking and angular prediction
// ============================================================================

#include <stdlib.h>

#include "ipred_model.h"

#define TEMPLATE_DISTANCE 3
#define TEMPLATE_ROWS     2

// ============================================================================
// Samples and their availability
// ============================================================================

// Returns whether the sample at (x, y), relative to the unit, is available,
// and its value where the block holds one.
int unit_sample(const struct unit_ctx *unit, int x, int y, int *value)
{
  *value = SAMPLE_MID;

  // Above lines
  if (y < 0) {
    if (y < -LB_LINES || x < ABOVE_FIRST_X || x >= ABOVE_FIRST_X + ABOVE_WIDTH)
      fatal("sample (%d, %d) outside the above lines", x, y);
    *value = unit->above[y + LB_LINES][x - ABOVE_FIRST_X];
    if (x < 0)
      return unit->avail_above_left;
    if (x < UNIT_SIZE)
      return unit->avail_above;
    return unit->avail_above_right;
  }
  if (y >= UNIT_SIZE)
    return 0;

  // Left columns
  if (x < 0) {
    if (x < -LEFT_COLUMNS)
      fatal("sample (%d, %d) outside the left columns", x, y);
    *value = unit->left[x + LEFT_COLUMNS][y];
    return unit->left_avail[y >> 2];
  }
  if (x >= UNIT_SIZE)
    return 0;

  // Inside the unit
  *value = unit->rec[y][x];
  return unit->done[y >> 2][x >> 2];
}

// ============================================================================
// Reference line with substitution
// ============================================================================

void reference_line(const struct unit_ctx *unit, int bx, int by, int distance,
                    int length, struct ref_line *line)
{
  int count = 2 * length + 1;
  int value[2 * MAX_LINE + 1];
  int avail[2 * MAX_LINE + 1];
  int corner_x = bx - distance;
  int corner_y = by - distance;

  if (length > MAX_LINE)
    fatal("reference line of %d samples", length);

  // Gather in substitution order: C[L] .. C[1], K, R[1] .. R[L]
  int first = -1;
  int available = 0;
  for (int i = 0; i < count; i++) {
    int x = corner_x;
    int y = corner_y;
    if (i < length)
      y += length - i;
    else
      x += i - length;
    avail[i] = unit_sample(unit, x, y, &value[i]);
    if (avail[i]) {
      available++;
      if (first < 0)
        first = i;
    }
  }

  // Substitute
  if (first < 0) {
    for (int i = 0; i < count; i++)
      value[i] = SAMPLE_MID;
  } else {
    if (!avail[0])
      value[0] = value[first];
    for (int i = 1; i < count; i++)
      if (!avail[i])
        value[i] = value[i - 1];
  }

  line->length = length;
  line->available = available;
  for (int j = 0; j <= length; j++) {
    line->column[j] = (int16_t)value[length - j];
    line->row[j] = (int16_t)value[length + j];
  }
}

// ============================================================================
// Angular prediction of one sample
// ============================================================================

int predict_sample(const struct ref_line *line, int mode, int u, int v)
{
  if (mode < MODE_MIN || mode > MODE_MAX)
    fatal("mode %d", mode);

  const int16_t *main_line = line->column;
  const int16_t *side_line = line->row;
  int a = v;
  int b = u;
  if (mode >= 34) {
    main_line = line->row;
    side_line = line->column;
    a = u;
    b = v;
  }

  int angle = intra_angle[mode];
  int position = (b + 1) * angle;
  int index = (int)floor_shift(position, 5);
  int phase = position - 32 * index;
  int inverse = angle ? (16384 + (abs(angle) >> 1)) / abs(angle) : 0;
  int length = line->length;

  int64_t sum = 32;
  for (int tap = 0; tap < 4; tap++) {
    int k = a + index + tap;
    int reference;
    if (k > length || k < -length)
      fatal("mode %d reads ref[%d] of a %d-sample line", mode, k, length);
    if (k >= 0) {
      reference = main_line[k];
    } else {
      if (angle >= 0)
        fatal("mode %d reads ref[%d] with angle %d", mode, k, angle);
      int side = ((-k) * inverse + 256) >> 9;
      reference = side_line[side < length ? side : length];
    }
    sum += (int64_t)filter_taps[phase][tap] * reference;
  }
  return (int)clip_range(floor_shift(sum, 6), 0, SAMPLE_MAX);
}

// ============================================================================
// Hadamard cost
// ============================================================================

static const int hadamard2[2][2] = { { 1, 1 }, { 1, -1 } };
static const int hadamard4[4][4] = {
  { 1,  1,  1,  1 },
  { 1, -1,  1, -1 },
  { 1,  1, -1, -1 },
  { 1, -1, -1,  1 }
};

int64_t satd_2x4(int difference[2][4])
{
  int64_t total = 0;
  for (int i = 0; i < 2; i++) {
    for (int j = 0; j < 4; j++) {
      int64_t sum = 0;
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 4; c++)
          sum += (int64_t)hadamard2[i][r] * difference[r][c] * hadamard4[c][j];
      total += sum < 0 ? -sum : sum;
    }
  }
  return total;
}

int64_t satd_4x2(int difference[4][2])
{
  int64_t total = 0;
  for (int i = 0; i < 4; i++) {
    for (int j = 0; j < 2; j++) {
      int64_t sum = 0;
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 2; c++)
          sum += (int64_t)hadamard4[i][r] * difference[r][c] * hadamard2[c][j];
      total += sum < 0 ? -sum : sum;
    }
  }
  return total;
}

// ============================================================================
// Template cost and ranking
// ============================================================================

static int region_available(const struct unit_ctx *unit, int x, int y,
                            int width, int height)
{
  int value;
  for (int row = 0; row < height; row++)
    for (int column = 0; column < width; column++)
      if (!unit_sample(unit, x + column, y + row, &value))
        return 0;
  return 1;
}

int fusion_weight(int64_t cost1, int64_t cost2)
{
  int64_t total = cost1 + cost2;
  return (int)((64 * cost2 + total / 2) / total);
}

void choose_modes(const struct unit_ctx *unit, int bx, int by, int bw, int bh,
                  const int mode[CANDIDATES], struct sp_decision *decision)
{
  struct ref_line line;
  int above_blocks = bw / 4;
  int left_blocks = bh / 4;
  uint8_t above_used[MAX_BLOCK / 4];
  uint8_t left_used[MAX_BLOCK / 4];

  reference_line(unit, bx, by, TEMPLATE_DISTANCE, bw + bh + 4, &line);

  // Blocks kept in the cost
  decision->blocks_total = above_blocks + left_blocks;
  decision->blocks_used = 0;
  for (int n = 0; n < above_blocks; n++) {
    above_used[n] = (uint8_t)region_available(unit, bx + 4 * n, by - TEMPLATE_ROWS,
                                              4, TEMPLATE_ROWS);
    decision->blocks_used += above_used[n];
  }
  for (int n = 0; n < left_blocks; n++) {
    left_used[n] = (uint8_t)region_available(unit, bx - TEMPLATE_ROWS, by + 4 * n,
                                             TEMPLATE_ROWS, 4);
    decision->blocks_used += left_used[n];
  }

  // Cost of each candidate
  for (int candidate = 0; candidate < CANDIDATES; candidate++) {
    int64_t cost = 0;
    int m = mode[candidate];

    for (int n = 0; n < above_blocks; n++) {
      if (!above_used[n])
        continue;
      int difference[2][4];
      for (int r = 0; r < 2; r++) {
        for (int c = 0; c < 4; c++) {
          int x = bx + 4 * n + c;
          int y = by - TEMPLATE_ROWS + r;
          int value;
          unit_sample(unit, x, y, &value);
          difference[r][c] = value - predict_sample(&line, m, x - bx + 2, y - by + 2);
        }
      }
      cost += satd_2x4(difference);
    }

    for (int n = 0; n < left_blocks; n++) {
      if (!left_used[n])
        continue;
      int difference[4][2];
      for (int r = 0; r < 4; r++) {
        for (int c = 0; c < 2; c++) {
          int x = bx - TEMPLATE_ROWS + c;
          int y = by + 4 * n + r;
          int value;
          unit_sample(unit, x, y, &value);
          difference[r][c] = value - predict_sample(&line, m, x - bx + 2, y - by + 2);
        }
      }
      cost += satd_4x2(difference);
    }

    decision->cost[candidate] = cost;
  }

  // Two lowest costs, ties to the lower index
  int first = 0;
  for (int i = 1; i < CANDIDATES; i++)
    if (decision->cost[i] < decision->cost[first])
      first = i;
  int second = first == 0 ? 1 : 0;
  for (int i = 0; i < CANDIDATES; i++)
    if (i != first && decision->cost[i] < decision->cost[second])
      second = i;

  int64_t cost1 = decision->cost[first];
  int64_t cost2 = decision->cost[second];
  decision->first = first;
  decision->second = second;
  decision->mode1 = mode[first];
  decision->mode2 = mode[second];
  decision->fused = cost1 + cost2 > 0 && cost2 < 2 * cost1;
  decision->weight1 = decision->fused ? fusion_weight(cost1, cost2) : 64;
}

// ============================================================================
// Sub-partition prediction
// ============================================================================

void predict_block(const struct unit_ctx *unit, int bx, int by, int bw, int bh,
                   const struct sp_decision *decision, int16_t *prediction)
{
  struct ref_line line;
  reference_line(unit, bx, by, 1, bw + bh + 4, &line);

  for (int v = 0; v < bh; v++) {
    for (int u = 0; u < bw; u++) {
      int p1 = predict_sample(&line, decision->mode1, u, v);
      int p = p1;
      if (decision->fused) {
        int p2 = predict_sample(&line, decision->mode2, u, v);
        int w1 = decision->weight1;
        p = (w1 * p1 + (64 - w1) * p2 + 32) >> 6;
      }
      prediction[v * bw + u] = (int16_t)p;
    }
  }
}
