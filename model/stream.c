// ============================================================================
// stream.c
// Parser, unit sequencing, line buffer and registers
// ============================================================================

#include <string.h>

#include "ipred_model.h"

#define WRITEBACK_FIRST_ROW 61
#define WRITEBACK_BEATS     8

// ============================================================================
// CU and SP geometry
// ============================================================================

int sp_count_of(int width, int height, int isp)
{
  int split = isp == ISP_HORIZONTAL ? height : width;
  if (isp == ISP_NONE)
    return 1;
  return split == 8 ? 2 : 4;
}

void sp_geometry(int x0, int y0, int width, int height, int isp, int index,
                 int *x, int *y, int *w, int *h)
{
  int count = sp_count_of(width, height, isp);
  *x = x0;
  *y = y0;
  *w = width;
  *h = height;
  if (isp == ISP_HORIZONTAL) {
    *h = height / count;
    *y = y0 + index * *h;
  } else if (isp == ISP_VERTICAL) {
    *w = width / count;
    *x = x0 + index * *w;
  }
}

// Header checks
static int cu_header_valid(const struct model *model, const struct cu_header *header)
{
  int width = 4 << header->log2w;
  int height = 4 << header->log2h;
  int x0 = 4 * header->cu_x;
  int y0 = 4 * header->cu_y;

  if (header->isp == 3)
    return 0;
  if (header->isp == ISP_HORIZONTAL && height == 4)
    return 0;
  if (header->isp == ISP_VERTICAL && width == 4)
    return 0;
  for (int i = 0; i < CANDIDATES; i++)
    if (header->mode[i] < MODE_MIN || header->mode[i] > MODE_MAX)
      return 0;
  if (header->trh == 3 || header->trv == 3)
    return 0;
  if (x0 + width > UNIT_SIZE || y0 + height > UNIT_SIZE)
    return 0;
  for (int y = y0 / 4; y < (y0 + height) / 4; y++)
    for (int x = x0 / 4; x < (x0 + width) / 4; x++)
      if (model->unit.occupied[y][x])
        return 0;
  return 1;
}

// ============================================================================
// Line buffer
// ============================================================================

static void lb_read(struct model *model, int x, int beats)
{
  struct unit_ctx *unit = &model->unit;
  int first = x - 64 * unit->header.ux;
  int count = 8 * beats;

  if (x + count > LB_WIDTH)
    fatal("line-buffer read of x %d, %d beats, beyond column %d", x, beats, LB_WIDTH - 1);

  for (int line = 0; line < LB_LINES; line++) {
    struct lb_command command = { LB_READ, line, x, beats };
    if (model->output) {
      beat_t beat = lb_command_pack(&command);
      beat_list_push(&model->output->lb_reads, &beat);
    }
    for (int i = 0; i < count; i++)
      unit->above[line][first + i - ABOVE_FIRST_X] = (int16_t)model->lb[line][x + i];
  }
}

static void lb_write_back(struct model *model)
{
  struct unit_ctx *unit = &model->unit;
  int x = 64 * unit->header.ux;

  if (x + UNIT_SIZE > LB_WIDTH)
    fatal("write-back of unit column %d beyond column %d", unit->header.ux, LB_WIDTH - 1);

  for (int line = 0; line < LB_LINES; line++) {
    int row = WRITEBACK_FIRST_ROW + line;
    struct lb_command command = { LB_WRITE, line, x, WRITEBACK_BEATS };
    beat_t beat = lb_command_pack(&command);
    if (model->output)
      beat_list_push(&model->output->lb_writes, &beat);
    for (int b = 0; b < WRITEBACK_BEATS; b++) {
      int sample[8];
      for (int i = 0; i < 8; i++) {
        sample[i] = unit->rec[row][8 * b + i];
        model->lb[line][x + 8 * b + i] = (uint16_t)sample[i];
      }
      beat = lb_data_pack(sample);
      if (model->output)
        beat_list_push(&model->output->lb_writes, &beat);
    }
  }
}

// ============================================================================
// Units
// ============================================================================

static void unit_begin(struct model *model, const struct unit_header *header)
{
  struct unit_ctx *unit = &model->unit;
  const struct unit_ctx *previous = &model->previous;
  int held_over = model->have_previous && previous->header.uy == header->uy &&
                  previous->header.ux + 1 == header->ux;

  memset(unit, 0, sizeof *unit);
  unit->header = *header;
  for (int y = 0; y < UNIT_SIZE; y++)
    for (int x = 0; x < UNIT_SIZE; x++)
      unit->rec[y][x] = SAMPLE_MID;
  for (int line = 0; line < LB_LINES; line++)
    for (int i = 0; i < ABOVE_WIDTH; i++)
      unit->above[line][i] = SAMPLE_MID;

  // Above lines
  unit->avail_above_right = header->above_right;
  if (held_over) {
    for (int line = 0; line < LB_LINES; line++)
      for (int x = ABOVE_FIRST_X; x < UNIT_SIZE; x++)
        unit->above[line][x - ABOVE_FIRST_X] = previous->above[line][x + UNIT_SIZE - ABOVE_FIRST_X];
    unit->avail_above_left = previous->avail_above;
    unit->avail_above = previous->header.above_right;
    if (header->above_right)
      lb_read(model, 64 * header->ux + UNIT_SIZE, 8);
    model->stats.units_held_over++;
  } else {
    unit->avail_above_left = 0;
    unit->avail_above = header->above;
    if (header->above && header->above_right)
      lb_read(model, 64 * header->ux, 16);
    else if (header->above)
      lb_read(model, 64 * header->ux, 8);
    else if (header->above_right)
      lb_read(model, 64 * header->ux + UNIT_SIZE, 8);
  }

  // Left columns
  for (int i = 0; i < LEFT_COLUMNS; i++)
    for (int y = 0; y < UNIT_SIZE; y++)
      unit->left[i][y] = model->have_previous
                       ? previous->rec[y][UNIT_SIZE - LEFT_COLUMNS + i]
                       : SAMPLE_MID;
  for (int j = 0; j < UNIT_BLOCKS; j++)
    unit->left_avail[j] = (uint8_t)(header->left && model->have_previous &&
                                    previous->done[j][UNIT_BLOCKS - 1]);

  model->unit_open = 1;
  model->stats.units_taken++;
}

static void unit_end(struct model *model)
{
  lb_write_back(model);
  model->units = (model->units + 1) & 0xffffu;
  model->previous = model->unit;
  model->have_previous = 1;
  model->unit_open = 0;
}

// ============================================================================
// Sub-partitions
// ============================================================================

static void emit_samples(struct model *model, int bx, int by, int bw, int bh,
                         int cu_end, int unit_end_flag)
{
  if (!model->output)
    return;

  const struct unit_ctx *unit = &model->unit;
  int segments = bw < 8 ? 1 : bw / 8;
  for (int v = 0; v < bh; v++) {
    for (int s = 0; s < segments; s++) {
      struct sample_beat sample;
      memset(&sample, 0, sizeof sample);
      sample.half = bw == 4;
      int count = sample.half ? 4 : 8;
      for (int i = 0; i < count; i++)
        sample.sample[i] = unit->rec[by + v][bx + 8 * s + i];
      sample.x4 = (bx + 8 * s) / 4;
      sample.y = by + v;
      int last = v == bh - 1 && s == segments - 1;
      sample.eoc = last && cu_end;
      sample.eou = last && unit_end_flag;
      beat_t beat = sample_pack(&sample);
      beat_list_push(&model->output->samples, &beat);
    }
  }
}

static int shape_index(int size)
{
  return size == 4 ? 0 : size == 8 ? 1 : size == 16 ? 2 : 3;
}

static void sp_run(struct model *model)
{
  struct cu_ctx *cu = &model->cu;
  struct unit_ctx *unit = &model->unit;
  struct model_stats *stats = &model->stats;
  int bx, by, bw, bh;
  sp_geometry(cu->x0, cu->y0, cu->width, cu->height, cu->header.isp, cu->sp_index,
              &bx, &by, &bw, &bh);

  // Mode decision and prediction
  struct sp_decision decision;
  int16_t prediction[MAX_BLOCK * MAX_BLOCK];
  choose_modes(unit, bx, by, bw, bh, cu->header.mode, &decision);
  predict_block(unit, bx, by, bw, bh, &decision, prediction);

  // Residual
  int32_t residual[MAX_BLOCK * MAX_BLOCK];
  struct transform_counts counts = { 0, 0 };
  inverse_transform(cu->header.trh, cu->header.trv, bw, bh, cu->coef, residual, &counts);

  // Reconstruction
  int all_zero = 1;
  for (int i = 0; i < bw * bh; i++) {
    if (cu->coef[i])
      all_zero = 0;
    int64_t sum = (int64_t)prediction[i] + residual[i];
    if (sum < 0)
      stats->clip_low++;
    if (sum > SAMPLE_MAX)
      stats->clip_high++;
    unit->rec[by + i / bw][bx + i % bw] = (int16_t)clip_range(sum, 0, SAMPLE_MAX);
  }
  for (int y = by / 4; y < (by + bh) / 4; y++)
    for (int x = bx / 4; x < (bx + bw) / 4; x++)
      unit->done[y][x] = 1;

  // Statistics
  stats->sps++;
  stats->sps_zero += all_zero;
  stats->clip_first += counts.clip_first;
  stats->clip_second += counts.clip_second;
  stats->sp_shape[shape_index(bw)][shape_index(bh)]++;
  if (decision.blocks_used == 0)
    stats->sps_no_template++;
  else if (decision.blocks_used < decision.blocks_total)
    stats->sps_partial_template++;
  if (decision.fused)
    stats->sps_fused++;
  if (decision.fused && decision.mode2 != decision.mode1)
    stats->sps_fused_pair++;
  else
    stats->sps_single++;
  stats->mode_chosen[decision.mode1]++;
  if (decision.fused && decision.mode2 != decision.mode1)
    stats->mode_chosen[decision.mode2]++;

  // Output and progress
  cu->sp_index++;
  cu->coef_count = 0;
  memset(cu->coef, 0, sizeof cu->coef);
  int cu_end = cu->sp_index == cu->sp_count;
  int unit_last = cu_end && cu->header.last;
  emit_samples(model, bx, by, bw, bh, cu_end, unit_last);

  if (cu_end) {
    model->cu_open = 0;
    model->cus = (model->cus + 1) & 0xffffu;
    stats->cus_completed++;
    if (unit_last)
      unit_end(model);
  }
}

static int current_sp_size(const struct cu_ctx *cu)
{
  int bx, by, bw, bh;
  sp_geometry(cu->x0, cu->y0, cu->width, cu->height, cu->header.isp, cu->sp_index,
              &bx, &by, &bw, &bh);
  return bw * bh;
}

// The remaining coefficients are zero because the buffer is cleared after
// each SP.
static void cu_complete_short(struct model *model)
{
  model->error |= ERR_SHORT;
  model->stats.cus_short++;
  while (model->cu_open)
    sp_run(model);
}

// ============================================================================
// Parser
// ============================================================================

static void take_cu_header(struct model *model, const struct cu_header *header)
{
  struct cu_ctx *cu = &model->cu;

  if (!model->unit_open || !cu_header_valid(model, header)) {
    model->error |= ERR_CU;
    model->skipping = 1;
    return;
  }

  memset(cu, 0, sizeof *cu);
  cu->header = *header;
  cu->x0 = 4 * header->cu_x;
  cu->y0 = 4 * header->cu_y;
  cu->width = 4 << header->log2w;
  cu->height = 4 << header->log2h;
  cu->sp_count = sp_count_of(cu->width, cu->height, header->isp);
  for (int y = cu->y0 / 4; y < (cu->y0 + cu->height) / 4; y++)
    for (int x = cu->x0 / 4; x < (cu->x0 + cu->width) / 4; x++)
      model->unit.occupied[y][x] = 1;
  model->cu_open = 1;
  model->stats.cu_shape[header->log2w][header->log2h]++;
  model->stats.cu_isp[header->isp]++;
}

static void take_coefficients(struct model *model, const beat_t *beat)
{
  struct cu_ctx *cu = &model->cu;
  int32_t value[8];
  coef_unpack(beat, value);
  for (int i = 0; i < 8; i++)
    cu->coef[cu->coef_count + i] = value[i];
  cu->coef_count += 8;
  if (cu->coef_count == current_sp_size(cu))
    sp_run(model);
}

void model_feed(struct model *model, const beat_t *beat)
{
  int kind = beat_kind(beat);

  // After reset every beat up to the first unit header is dropped quietly
  if (model->waiting) {
    if (kind != KIND_UNIT) {
      model->stats.beats_dropped++;
      return;
    }
    model->waiting = 0;
  }

  switch (kind) {
    case KIND_UNIT: {
      struct unit_header header;
      unit_header_unpack(beat, &header);
      if (model->cu_open)
        cu_complete_short(model);
      if (model->unit_open) {
        model->error |= ERR_UNIT;
        model->stats.units_aborted++;
        unit_end(model);
      }
      model->skipping = 0;
      unit_begin(model, &header);
      break;
    }

    case KIND_CU: {
      struct cu_header header;
      cu_header_unpack(beat, &header);
      if (model->cu_open)
        cu_complete_short(model);
      model->skipping = 0;
      take_cu_header(model, &header);
      break;
    }

    case KIND_COEF:
      if (model->skipping) {
        model->stats.beats_dropped++;
      } else if (!model->cu_open) {
        model->error |= ERR_EXTRA;
        model->stats.beats_dropped++;
      } else {
        take_coefficients(model, beat);
      }
      break;

    default:
      model->error |= ERR_KIND;
      model->stats.beats_dropped++;
      break;
  }
}

// ============================================================================
// Set-up
// ============================================================================

void model_init(struct model *model, const uint16_t *lb_init,
                struct model_output *output)
{
  memset(model, 0, sizeof *model);
  model->waiting = 1;
  for (int line = 0; line < LB_LINES; line++)
    for (int x = 0; x < LB_WIDTH; x++)
      model->lb[line][x] = lb_init[line * LB_WIDTH + x];
  model->output = output;
}

void model_output_free(struct model_output *output)
{
  beat_list_free(&output->samples);
  beat_list_free(&output->lb_reads);
  beat_list_free(&output->lb_writes);
}
