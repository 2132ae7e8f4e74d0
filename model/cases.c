// ============================================================================
// cases.c
// Stimulus of the testbench cases and their expected results
// ============================================================================

#include <stdio.h>
#include <string.h>

#include "ipred_model.h"

#define SEARCH_LIMIT  400
#define COEF_MAX      32767
#define COEF_MIN      (-32768)
#define MAX_HOLDS     4
#define BRIGHT_DC     8000

enum coef_style {
  STYLE_MIXED,
  STYLE_SMALL,
  STYLE_ZERO,
  STYLE_EXTREME,
  STYLE_NONZERO
};

struct builder {
  struct beat_list stream;
  uint16_t lb_init[LB_LINES * LB_WIDTH];
  struct rng rng;
  int picture_width;
  int zero_percent;
  int extreme_percent;
  int outliers;
  int hold_count;
  size_t hold_beat[MAX_HOLDS];
  size_t hold_owed[MAX_HOLDS];
};

struct area {
  int x;
  int y;
  int w;
  int h;
};

static const int special_modes[5] = { 2, 18, 34, 50, 66 };

// ============================================================================
// Stream pieces
// ============================================================================

static void put(struct builder *builder, beat_t beat)
{
  beat_list_push(&builder->stream, &beat);
}

static void put_unit_flags(struct builder *builder, int ux, int uy, int left, int above,
                           int above_left, int above_right)
{
  struct unit_header header;
  header.ux = ux;
  header.uy = uy;
  header.left = left;
  header.above = above;
  header.above_left = above_left;
  header.above_right = above_right;
  put(builder, unit_header_pack(&header));
}

static void put_unit(struct builder *builder, int ux, int uy)
{
  put_unit_flags(builder, ux, uy, ux > 0, uy > 0, ux > 0 && uy > 0,
                 uy > 0 && ux + 1 < builder->picture_width);
}

// The bench holds the last beat put so far until the block has sent every
// sample beat of the SPs before it.
static void hold_last_beat(struct builder *builder)
{
  if (builder->hold_count == MAX_HOLDS)
    fatal("more than %d held beats in one case", MAX_HOLDS);
  builder->hold_beat[builder->hold_count++] = builder->stream.count - 1;
}

static struct cu_header make_cu(int x, int y, int w, int h, int isp)
{
  struct cu_header header;
  memset(&header, 0, sizeof header);
  header.cu_x = x / 4;
  header.cu_y = y / 4;
  header.log2w = w == 4 ? 0 : w == 8 ? 1 : w == 16 ? 2 : 3;
  header.log2h = h == 4 ? 0 : h == 8 ? 1 : h == 16 ? 2 : 3;
  header.isp = isp;
  for (int i = 0; i < CANDIDATES; i++)
    header.mode[i] = 50;
  return header;
}

static void random_modes(struct rng *rng, int mode[CANDIDATES], int distinct)
{
  for (int i = 0; i < CANDIDATES; i++) {
    int again;
    do {
      if (rng_chance(rng, 40))
        mode[i] = special_modes[rng_range(rng, 0, 4)];
      else
        mode[i] = rng_range(rng, MODE_MIN, MODE_MAX);
      again = 0;
      for (int j = 0; distinct && j < i; j++)
        if (mode[j] == mode[i])
          again = 1;
    } while (again);
  }
}

static void random_types(struct rng *rng, struct cu_header *header)
{
  header->trh = rng_range(rng, TR_DCT2, TR_DCT8);
  header->trv = rng_range(rng, TR_DCT2, TR_DCT8);
}

// ============================================================================
// Coefficients
// ============================================================================

static int32_t random_sign(struct rng *rng, int32_t magnitude)
{
  return rng_chance(rng, 50) ? -magnitude : magnitude;
}

// Outliers are single coefficients at the 16-bit limits, in tenths of a percent.
static void sp_coefficients(struct rng *rng, int style, int outliers, int count,
                            int32_t *coef)
{
  int pattern = rng_range(rng, 0, 3);
  for (int i = 0; i < count; i++) {
    switch (style) {
      case STYLE_ZERO:
        coef[i] = 0;
        break;

      case STYLE_NONZERO:
        coef[i] = random_sign(rng, rng_range(rng, 1, 300));
        break;

      case STYLE_EXTREME:
        if (pattern == 0)
          coef[i] = COEF_MAX;
        else if (pattern == 1)
          coef[i] = COEF_MIN;
        else if (pattern == 2)
          coef[i] = (i / 4) & 1 ? COEF_MIN : COEF_MAX;
        else
          coef[i] = rng_chance(rng, 50) ? COEF_MIN : COEF_MAX;
        break;

      default:
        if (rng_chance(rng, 55))
          coef[i] = 0;
        else if (rng_range(rng, 0, 999) < outliers)
          coef[i] = rng_chance(rng, 50) ? COEF_MIN : COEF_MAX;
        else if (rng_chance(rng, 85))
          coef[i] = random_sign(rng, rng_range(rng, 1, 8));
        else if (rng_chance(rng, 90))
          coef[i] = random_sign(rng, rng_range(rng, 9, 64));
        else
          coef[i] = random_sign(rng, rng_range(rng, 65, 512));
        break;
    }
  }
}

static int pick_style(struct builder *builder)
{
  if (rng_chance(&builder->rng, builder->zero_percent))
    return STYLE_ZERO;
  if (rng_chance(&builder->rng, builder->extreme_percent))
    return STYLE_EXTREME;
  return STYLE_SMALL;
}

// Writes the coefficient beats of every SP of the CU and returns their count.
static size_t cu_coefficient_beats(struct builder *builder, const struct cu_header *header,
                                   int style, beat_t *beats)
{
  int width = 4 << header->log2w;
  int height = 4 << header->log2h;
  int sp_count = sp_count_of(width, height, header->isp);
  size_t count = 0;

  for (int sp = 0; sp < sp_count; sp++) {
    int x, y, w, h;
    int32_t coef[MAX_BLOCK * MAX_BLOCK];
    sp_geometry(0, 0, width, height, header->isp, sp, &x, &y, &w, &h);
    int sp_style = style == STYLE_MIXED ? pick_style(builder) : style;
    sp_coefficients(&builder->rng, sp_style, builder->outliers, w * h, coef);
    for (int i = 0; i < w * h; i += 8)
      beats[count++] = coef_pack(&coef[i]);
  }
  return count;
}

static void put_cu(struct builder *builder, const struct cu_header *header, int style)
{
  beat_t beats[MAX_BLOCK * MAX_BLOCK / 8];
  size_t count = cu_coefficient_beats(builder, header, style, beats);
  put(builder, cu_header_pack(header));
  for (size_t i = 0; i < count; i++)
    put(builder, beats[i]);
}

static void put_mode_cu(struct builder *builder, int x, int y, int w, int h, int isp,
                        const int mode[CANDIDATES], int last)
{
  struct cu_header header = make_cu(x, y, w, h, isp);
  for (int i = 0; i < CANDIDATES; i++)
    header.mode[i] = mode[i];
  random_types(&builder->rng, &header);
  header.last = last;
  put_cu(builder, &header, STYLE_SMALL);
}

// A unit with one CU, DCT-II both ways, whose DC coefficient alone is set
static void put_dc_unit(struct builder *builder, int ux, int uy, int x, int y, int size,
                        int dc)
{
  struct cu_header header = make_cu(x, y, size, size, ISP_NONE);
  header.last = 1;
  put_unit_flags(builder, ux, uy, 0, 0, 0, 0);
  put(builder, cu_header_pack(&header));
  for (int i = 0; i < size * size; i += 8) {
    int32_t coef[8] = { i == 0 ? dc : 0 };
    put(builder, coef_pack(coef));
  }
}

// ============================================================================
// Line-buffer content
// ============================================================================

// A random walk with a few steps, so that template costs differ by mode.
static void fill_lb_init(struct builder *builder)
{
  struct rng *rng = &builder->rng;
  for (int line = 0; line < LB_LINES; line++) {
    int value = rng_range(rng, 200, 800);
    for (int x = 0; x < LB_WIDTH; x++) {
      if (rng_range(rng, 0, 99) < 2)
        value = rng_range(rng, 0, SAMPLE_MAX);
      else
        value += rng_range(rng, -20, 20);
      value = (int)clip_range(value, 0, SAMPLE_MAX);
      builder->lb_init[line * LB_WIDTH + x] = (uint16_t)value;
    }
  }
}

// ============================================================================
// Partitions
// ============================================================================

static void split_area(struct rng *rng, struct area area, int leaf_percent,
                       struct area *list, int *count)
{
  int must_split = area.w > MAX_BLOCK || area.h > MAX_BLOCK;
  int can_quad = area.w == area.h && area.w >= 8;
  int can_horizontal = area.h >= 8;
  int can_vertical = area.w >= 8;

  if (!must_split && (!(can_horizontal || can_vertical) || rng_chance(rng, leaf_percent))) {
    list[(*count)++] = area;
    return;
  }

  int options[3];
  int option_count = 0;
  if (can_quad)
    options[option_count++] = 0;
  if (can_horizontal)
    options[option_count++] = 1;
  if (can_vertical)
    options[option_count++] = 2;
  int split = options[rng_range(rng, 0, option_count - 1)];

  int half_w = area.w / 2;
  int half_h = area.h / 2;
  if (split == 0) {
    struct area part[4] = {
      { area.x,          area.y,          half_w, half_h },
      { area.x + half_w, area.y,          half_w, half_h },
      { area.x,          area.y + half_h, half_w, half_h },
      { area.x + half_w, area.y + half_h, half_w, half_h }
    };
    for (int i = 0; i < 4; i++)
      split_area(rng, part[i], leaf_percent, list, count);
  } else if (split == 1) {
    struct area top = { area.x, area.y, area.w, half_h };
    struct area bottom = { area.x, area.y + half_h, area.w, half_h };
    split_area(rng, top, leaf_percent, list, count);
    split_area(rng, bottom, leaf_percent, list, count);
  } else {
    struct area left = { area.x, area.y, half_w, area.h };
    struct area right = { area.x + half_w, area.y, half_w, area.h };
    split_area(rng, left, leaf_percent, list, count);
    split_area(rng, right, leaf_percent, list, count);
  }
}

static void put_random_unit(struct builder *builder, int ux, int uy, int leaf_percent)
{
  struct area list[UNIT_BLOCKS * UNIT_BLOCKS];
  int count = 0;
  struct area whole = { 0, 0, UNIT_SIZE, UNIT_SIZE };
  split_area(&builder->rng, whole, leaf_percent, list, &count);

  put_unit(builder, ux, uy);
  for (int i = 0; i < count; i++) {
    int isp = ISP_NONE;
    int can_horizontal = list[i].h >= 8;
    int can_vertical = list[i].w >= 8;
    if ((can_horizontal || can_vertical) && rng_chance(&builder->rng, 50)) {
      if (can_horizontal && can_vertical)
        isp = rng_chance(&builder->rng, 50) ? ISP_HORIZONTAL : ISP_VERTICAL;
      else
        isp = can_horizontal ? ISP_HORIZONTAL : ISP_VERTICAL;
    }
    struct cu_header header = make_cu(list[i].x, list[i].y, list[i].w, list[i].h, isp);
    random_modes(&builder->rng, header.mode, 0);
    random_types(&builder->rng, &header);
    header.last = i == count - 1;
    put_cu(builder, &header, STYLE_MIXED);
  }
}

// ============================================================================
// Cases
// ============================================================================

// Units of sixteen 16x16 CUs in Z order, each split into four SPs.
static void build_isp_row(struct builder *builder, int units, int isp)
{
  builder->picture_width = 3;
  for (int ux = 0; ux < units; ux++) {
    put_unit(builder, ux, 1);
    for (int i = 0; i < 16; i++) {
      int x = 16 * ((i & 1) | ((i >> 1) & 2));
      int y = 16 * (((i >> 1) & 1) | ((i >> 2) & 2));
      struct cu_header header = make_cu(x, y, 16, 16, isp);
      random_modes(&builder->rng, header.mode, 1);
      random_types(&builder->rng, &header);
      header.last = i == 15;
      put_cu(builder, &header, STYLE_NONZERO);
    }
  }
}

static void build_workload(struct builder *builder)
{
  build_isp_row(builder, 3, ISP_HORIZONTAL);
}

static void build_vertical(struct builder *builder)
{
  build_isp_row(builder, 3, ISP_VERTICAL);
}

static void build_lbstall(struct builder *builder)
{
  build_isp_row(builder, 2, ISP_HORIZONTAL);
}

static void build_random_units(struct builder *builder, int units, int first_uy)
{
  builder->picture_width = 2;
  builder->zero_percent = 12;
  builder->extreme_percent = 6;
  builder->outliers = 2;
  for (int i = 0; i < units; i++)
    put_random_unit(builder, i % 2, first_uy + i / 2, 40);
}

static void build_random1(struct builder *builder)
{
  build_random_units(builder, 3, 0);
}

static void build_random2(struct builder *builder)
{
  build_random_units(builder, 4, 0);
}

static void build_random3(struct builder *builder)
{
  build_random_units(builder, 3, 5);
}

static void build_edges(struct builder *builder)
{
  static const int position[5][2] = { { 0, 0 }, { 1, 0 }, { 2, 0 }, { 0, 1 }, { 1, 1 } };
  builder->picture_width = 3;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  for (int i = 0; i < 5; i++)
    put_random_unit(builder, position[i][0], position[i][1], 65);
}

// Each group fills one half of a unit with a 32x32 CU split vertically, a
// 32x16 CU split horizontally and two 16x16 CUs split each way.
static void build_modes(struct builder *builder)
{
  static const int group_mode[8][2] = {
    { 2, 2 }, { 18, 18 }, { 34, 34 }, { 50, 50 }, { 66, 66 },
    { 2, 66 }, { 18, 50 }, { 34, 2 }
  };
  static const int layout[4][5] = {
    {  0,  0, 32, 32, ISP_VERTICAL },
    { 32,  0, 32, 16, ISP_HORIZONTAL },
    { 32, 16, 16, 16, ISP_HORIZONTAL },
    { 48, 16, 16, 16, ISP_VERTICAL }
  };

  builder->picture_width = 2;
  builder->zero_percent = 15;
  builder->extreme_percent = 0;
  for (int unit = 0; unit < 4; unit++) {
    put_unit(builder, unit % 2, 1 + unit / 2);
    for (int half = 0; half < 2; half++) {
      const int *pair = group_mode[2 * unit + half];
      for (int c = 0; c < 4; c++) {
        const int *cu = layout[c];
        struct cu_header header = make_cu(cu[0], cu[1] + 32 * half, cu[2], cu[3], cu[4]);
        int lead = c & 1 ? pair[1] : pair[0];
        int other = c & 1 ? pair[0] : pair[1];
        header.mode[0] = lead;
        for (int i = 1; i < CANDIDATES; i++)
          header.mode[i] = other;
        random_types(&builder->rng, &header);
        header.last = half == 1 && c == 3;
        put_cu(builder, &header, STYLE_MIXED);
      }
    }
  }
}

static void put_shape_cu(struct builder *builder, int x, int y, int w, int h, int isp, int last)
{
  struct cu_header header = make_cu(x, y, w, h, isp);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  header.last = last;
  put_cu(builder, &header, STYLE_NONZERO);
}

// Runs of CUs of one shape and split each, so that the bench can take the
// cycles of a CU once a run has filled the pipeline.
static void build_shapes(struct builder *builder)
{
  static const int large_isp[3] = { ISP_NONE, ISP_VERTICAL, ISP_HORIZONTAL };

  builder->picture_width = 5;

  // Units 0 to 2: four 32x32 CUs in Z order
  for (int unit = 0; unit < 3; unit++) {
    put_unit(builder, unit, 1);
    for (int i = 0; i < 4; i++)
      put_shape_cu(builder, 32 * (i & 1), 32 * (i >> 1), 32, 32, large_isp[unit], i == 3);
  }

  // Unit 3: eight 32x8 CUs down the left half, eight 16x16 in the right
  put_unit(builder, 3, 1);
  for (int i = 0; i < 8; i++)
    put_shape_cu(builder, 0, 8 * i, 32, 8, ISP_HORIZONTAL, 0);
  for (int i = 0; i < 8; i++) {
    int x = 32 + 16 * (i & 1);
    int y = 16 * (i >> 1);
    put_shape_cu(builder, x, y, 16, 16, ISP_NONE, i == 7);
  }

  // Unit 4: sixteen 16x16 CUs in Z order, the top half split horizontally
  put_unit(builder, 4, 1);
  for (int i = 0; i < 16; i++) {
    int x = 16 * ((i & 1) | ((i >> 1) & 2));
    int y = 16 * (((i >> 1) & 1) | ((i >> 2) & 2));
    put_shape_cu(builder, x, y, 16, 16, i < 8 ? ISP_HORIZONTAL : ISP_VERTICAL, i == 15);
  }
}

// ISP direction that keeps every SP of a CU within 64 samples, or none
static int small_sp_isp(struct rng *rng, int w, int h)
{
  int horizontal = h >= 8 && w * h / sp_count_of(w, h, ISP_HORIZONTAL) <= 64;
  int vertical = w >= 8 && w * h / sp_count_of(w, h, ISP_VERTICAL) <= 64;
  if (w * h <= 64 && (!(horizontal || vertical) || rng_chance(rng, 50)))
    return ISP_NONE;
  if (horizontal && vertical)
    return rng_chance(rng, 50) ? ISP_HORIZONTAL : ISP_VERTICAL;
  return horizontal ? ISP_HORIZONTAL : ISP_VERTICAL;
}

// CUs of a random partition into 16x16 areas and smaller, in a shuffled
// order, so that the SP before each one lies anywhere in the unit.
static void put_shuffled_unit(struct builder *builder, int ux, int uy)
{
  struct area list[UNIT_BLOCKS * UNIT_BLOCKS];
  int count = 0;
  for (int i = 0; i < 16; i++) {
    struct area quarter = { 16 * (i % 4), 16 * (i / 4), 16, 16 };
    split_area(&builder->rng, quarter, 45, list, &count);
  }
  for (int i = count - 1; i > 0; i--) {
    int j = rng_range(&builder->rng, 0, i);
    struct area swap = list[i];
    list[i] = list[j];
    list[j] = swap;
  }

  put_unit(builder, ux, uy);
  for (int i = 0; i < count; i++) {
    int isp = small_sp_isp(&builder->rng, list[i].w, list[i].h);
    struct cu_header header = make_cu(list[i].x, list[i].y, list[i].w, list[i].h, isp);
    random_modes(&builder->rng, header.mode, 0);
    random_types(&builder->rng, &header);
    header.last = i == count - 1;
    put_cu(builder, &header, STYLE_MIXED);
  }
}

static void put_small_cu(struct builder *builder, int x, int y, int w, int h, int style,
                         int last)
{
  struct cu_header header = make_cu(x, y, w, h, ISP_NONE);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  header.last = last;
  put_cu(builder, &header, style);
}

// In each 32x16 area a 4x4 CU follows a 16x4 CU that lies two block rows
// below it on its left, with the rows between not reconstructed, so that
// its left column is substituted from the 16x4 CU's first rows. Extreme
// coefficients drive those rows far from the 512 of an empty line.
static void put_below_left_unit(struct builder *builder, int ux, int uy)
{
  put_unit(builder, ux, uy);
  for (int area = 0; area < 8; area++) {
    int x0 = 32 * (area % 2);
    int y0 = 16 * (area / 2);
    put_small_cu(builder, x0, y0 + 8, 16, 4, STYLE_EXTREME, 0);

    // Positive angles below mode 18 predict the template from the left column
    struct cu_header header = make_cu(x0 + 16, y0, 4, 4, ISP_NONE);
    for (int c = 0; c < CANDIDATES; c++)
      header.mode[c] = 2 + (3 * c + area) % 16;
    random_types(&builder->rng, &header);
    header.last = area == 7;
    put_cu(builder, &header, STYLE_MIXED);
  }
}

// A 16x16 CU follows a 4x4 CU at its rows 28 to 31, right of its left
// column. The samples of that column at those rows come from a 4x4 CU sent
// before both.
static void put_far_left_unit(struct builder *builder, int ux, int uy)
{
  put_unit(builder, ux, uy);
  for (int band = 0; band < 2; band++) {
    for (int i = 0; i < 3; i++) {
      int x0 = 16 * i;
      int y0 = 32 * band;
      put_small_cu(builder, x0, y0 + 28, 4, 4, STYLE_MIXED, 0);
      put_small_cu(builder, x0 + 4, y0 + 28, 4, 4, STYLE_MIXED, 0);
      put_small_cu(builder, x0 + 4, y0, 16, 16, STYLE_MIXED, band == 1 && i == 2);
    }
  }
}

static void build_order(struct builder *builder)
{
  builder->picture_width = 2;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  builder->outliers = 2;
  for (int i = 0; i < 4; i++)
    put_shuffled_unit(builder, i % 2, 2 + i / 2);
}

static void build_neighbours(struct builder *builder)
{
  builder->picture_width = 2;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  put_below_left_unit(builder, 0, 1);
  put_far_left_unit(builder, 1, 1);
  put_below_left_unit(builder, 0, 2);
  put_far_left_unit(builder, 1, 2);
}

// The negative angles in turn, each with its nearest modes as the other
// candidates, so that their template costs are close and the fusion weights
// depend on each of them. Units of 16x4 CUs in raster order alternate with
// units of 4x16 CUs column by column, so that the above-right or the
// below-left samples are available and the projected side line is read to
// its far end. The lines above are noise, so that far side samples differ
// from near ones.
static void build_angles(struct builder *builder)
{
  static const int offset[CANDIDATES - 1] = { 1, -1, 2, -2, 3 };
  int lead = 19;

  builder->picture_width = 2;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  for (int i = 0; i < LB_LINES * LB_WIDTH; i++)
    builder->lb_init[i] = (uint16_t)rng_range(&builder->rng, 0, SAMPLE_MAX);

  for (int unit = 0; unit < 4; unit++) {
    int wide = unit % 2 == 0;
    put_unit(builder, unit % 2, 1 + unit / 2);
    for (int i = 0; i < 64; i++) {
      int x = wide ? 16 * (i % 4) : 4 * (i / 4);
      int y = wide ? 4 * (i / 4) : 16 * (i % 4);
      struct cu_header header = make_cu(x, y, wide ? 16 : 4, wide ? 4 : 16, ISP_NONE);
      header.mode[0] = lead;
      for (int c = 1; c < CANDIDATES; c++)
        header.mode[c] = lead + offset[c - 1];
      random_types(&builder->rng, &header);
      header.last = i == 63;
      put_cu(builder, &header, STYLE_MIXED);
      lead = lead == 49 ? 19 : lead + 1;
    }
  }
}

// Each held-over unit follows a bright unit, and one of its SPs reads a
// reference sample that the SP two places before it reconstructs. The bank
// word of that sample still holds the bright unit's value until then. The
// first and third units hold back the last beat of that earlier SP, and the
// second puts a 16x16 SP, which waits for its transform, at that place.
static void build_late_reference(struct builder *builder)
{
  static const int mode66[CANDIDATES] = { 66, 66, 66, 66, 66, 66 };
  static const int mode47[CANDIDATES] = { 47, 47, 47, 47, 47, 47 };
  static const int mode19[CANDIDATES] = { 19, 19, 19, 19, 19, 19 };

  builder->picture_width = 2;

  // The 8x4 SP at (4,16) reads rec(12,15) from the 4x4 SP at (12,12)
  put_dc_unit(builder, 0, 0, 0, 0, 16, BRIGHT_DC);
  put_unit_flags(builder, 1, 0, 1, 0, 0, 0);
  put_small_cu(builder, 0, 0, 16, 8, STYLE_SMALL, 0);
  put_small_cu(builder, 0, 8, 16, 4, STYLE_SMALL, 0);
  put_small_cu(builder, 0, 12, 4, 4, STYLE_SMALL, 0);
  put_small_cu(builder, 4, 12, 8, 4, STYLE_SMALL, 0);
  put_small_cu(builder, 12, 12, 4, 4, STYLE_SMALL, 0);
  hold_last_beat(builder);
  put_small_cu(builder, 0, 16, 4, 4, STYLE_SMALL, 0);
  put_mode_cu(builder, 4, 16, 8, 4, ISP_NONE, mode66, 1);

  // The 8x4 SP at (8,48) reads rec(16,47) from the 16x16 SP at (16,32)
  put_dc_unit(builder, 0, 0, 16, 32, 16, BRIGHT_DC);
  put_unit_flags(builder, 1, 0, 1, 0, 0, 0);
  for (int i = 0; i < 4; i++)
    put_small_cu(builder, 8 * (i % 2), 32 + 8 * (i / 2), 8, 8, STYLE_SMALL, 0);
  put_small_cu(builder, 16, 32, 16, 16, STYLE_SMALL, 0);
  put_small_cu(builder, 0, 48, 8, 4, STYLE_SMALL, 0);
  put_mode_cu(builder, 8, 48, 8, 4, ISP_NONE, mode47, 1);

  // The 8x8 SP at (8,8) reads rec(27,7) from the 8x8 SP at (24,0)
  put_dc_unit(builder, 0, 0, 0, 0, 32, BRIGHT_DC);
  put_unit_flags(builder, 1, 0, 1, 0, 0, 0);
  for (int i = 0; i < 4; i++) {
    put_small_cu(builder, 8 * i, 0, 8, 8, STYLE_SMALL, 0);
  }
  hold_last_beat(builder);
  put_small_cu(builder, 0, 8, 8, 8, STYLE_SMALL, 0);
  put_mode_cu(builder, 8, 8, 8, 8, ISP_NONE, mode19, 1);
}

// Candidates that read the above-left corner
static const int corner_modes[CANDIDATES] = { 34, 27, 41, 22, 46, 30 };

static void put_zero_unit(struct builder *builder, int ux, int uy, int left, int above,
                          int above_left, int above_right)
{
  struct cu_header header = make_cu(0, 0, 8, 8, ISP_NONE);
  for (int i = 0; i < CANDIDATES; i++)
    header.mode[i] = corner_modes[i];
  header.last = 1;
  put_unit_flags(builder, ux, uy, left, above, above_left, above_right);
  put_cu(builder, &header, STYLE_ZERO);
}

// Three units in a row, each held-over after the one before. In the first
// row the middle unit has no available above line although its header sets
// avail_above, so the third unit's above-left corner is not available. In
// the second row the middle unit clears avail_above but takes the line from
// the first unit's above-right read, so the third unit's corner is available.
static void build_corner(struct builder *builder)
{
  builder->picture_width = 8;
  for (int line = 0; line < LB_LINES; line++)
    for (int x = 0; x < LB_WIDTH; x++)
      builder->lb_init[line * LB_WIDTH + x] = (uint16_t)((13 * x + 101 * line) % 1024);

  put_zero_unit(builder, 0, 1, 0, 0, 0, 0);
  put_zero_unit(builder, 1, 1, 1, 1, 1, 1);
  put_zero_unit(builder, 2, 1, 1, 1, 1, 1);

  put_zero_unit(builder, 4, 1, 0, 0, 0, 1);
  put_zero_unit(builder, 5, 1, 1, 0, 1, 1);
  put_zero_unit(builder, 6, 1, 1, 1, 1, 1);
}

// A unit header ends the unit before it with error UNIT before any CU, and
// the new unit is held-over. Its above-left corner comes from the ended
// unit's above line: first with the above line available too, then with
// only the corner available.
static void build_unit_ended(struct builder *builder)
{
  builder->picture_width = 8;

  put_unit_flags(builder, 0, 3, 0, 1, 0, 1);
  put_unit_flags(builder, 1, 3, 1, 1, 1, 1);
  put_mode_cu(builder, 0, 0, 16, 16, ISP_HORIZONTAL, corner_modes, 1);

  put_unit_flags(builder, 4, 3, 0, 1, 0, 0);
  put_unit_flags(builder, 5, 3, 1, 0, 1, 1);
  put_mode_cu(builder, 0, 0, 16, 16, ISP_HORIZONTAL, corner_modes, 1);
}

// The top half of each unit in 16x4 CUs in coding-tree order, alternately
// unsplit and split into four 4x4 SPs, so that 16x4 SPs at the left edge
// follow 4x4 SPs. The second and third units have the left unit available.
static void build_left_edge(struct builder *builder)
{
  builder->picture_width = 3;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  for (int ux = 0; ux < 3; ux++) {
    put_unit_flags(builder, ux, 0, ux > 0, 0, 0, 0);
    for (int i = 0; i < 32; i++) {
      int x = 32 * (i / 16) + 16 * (i % 2);
      int y = 4 * ((i % 16) / 2);
      struct cu_header header = make_cu(x, y, 16, 4, i % 2 ? ISP_VERTICAL : ISP_NONE);
      random_modes(&builder->rng, header.mode, 0);
      random_types(&builder->rng, &header);
      header.last = i == 31;
      put_cu(builder, &header, STYLE_MIXED);
    }
  }
}

// The top half of each unit in 4x16 CUs in coding-tree order, alternately
// unsplit and split into four 4x4 SPs, so that 4x16 SPs that read the whole
// left column and the above lines follow 4x4 SPs. The units are in picture
// row 1, with the above line available, and the second and third have the
// left unit available.
static void build_column_order(struct builder *builder)
{
  builder->picture_width = 3;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  for (int ux = 0; ux < 3; ux++) {
    put_unit_flags(builder, ux, 1, ux > 0, 1, ux > 0, ux < 2);
    for (int i = 0; i < 32; i++) {
      int x = 32 * (i / 16) + 4 * ((i % 16) / 2);
      int y = 16 * (i % 2);
      struct cu_header header = make_cu(x, y, 4, 16, i % 2 ? ISP_HORIZONTAL : ISP_NONE);
      random_modes(&builder->rng, header.mode, 0);
      random_types(&builder->rng, &header);
      header.last = i == 31;
      put_cu(builder, &header, STYLE_MIXED);
    }
  }
}

// Each unit's left half in 8x4 CUs split vertically into two 4x4 SPs, and
// its right half in 16x4 CUs, unsplit in the top quadrant and 16x8 CUs
// split horizontally into two 16x4 SPs in the bottom one, each quadrant in
// raster order and the quadrants in coding-tree order. The first 16x4 SP of
// each right quadrant follows the 4x4 SP at the bottom right of the left
// quadrant, which is not its neighbour, and in the top quadrant it reads
// its above lines from the template memories. The units are in picture row
// 1 with the above and above-right lines available, and the left unit is
// available from the second on.
static void build_top_row(struct builder *builder)
{
  builder->picture_width = 4;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;
  for (int ux = 0; ux < 4; ux++) {
    put_unit_flags(builder, ux, 1, ux > 0, 1, ux > 0, ux < 3);
    for (int q = 0; q < 4; q++) {
      int qx = 32 * (q % 2);
      int qy = 32 * (q / 2);
      int w = qx ? 16 : 8;
      int h = (qx && qy) ? 8 : 4;
      int isp = qx ? (qy ? ISP_HORIZONTAL : ISP_NONE) : ISP_VERTICAL;
      for (int y = 0; y < 32; y += h) {
        for (int x = 0; x < 32; x += w) {
          struct cu_header header = make_cu(qx + x, qy + y, w, h, isp);
          random_modes(&builder->rng, header.mode, 0);
          random_types(&builder->rng, &header);
          header.last = q == 3 && y + h == 32 && x + w == 32;
          put_cu(builder, &header, STYLE_MIXED);
        }
      }
    }
  }
}

static void put_dropped_cu(struct builder *builder, struct cu_header header)
{
  random_types(&builder->rng, &header);
  put(builder, cu_header_pack(&header));
  int32_t coef[8] = { 5, -5, 5, -5, 5, -5, 5, -5 };
  put(builder, coef_pack(coef));
  put(builder, coef_pack(coef));
}

static void build_malformed(struct builder *builder)
{
  beat_t beats[MAX_BLOCK * MAX_BLOCK / 8];
  struct cu_header header;
  size_t count;
  builder->picture_width = 3;
  builder->zero_percent = 10;
  builder->extreme_percent = 0;

  // Beats before the first unit header
  int32_t coef[8] = { 1, 2, 3, 4, 5, 6, 7, 8 };
  header = make_cu(0, 0, 8, 8, ISP_NONE);
  put(builder, coef_pack(coef));
  put(builder, cu_header_pack(&header));
  put(builder, beat_of_kind(0));
  put(builder, beat_of_kind(5));

  // Unit (0, 0): malformed kinds inside a CU, an extra beat, bad headers
  put_unit(builder, 0, 0);
  header = make_cu(0, 0, 32, 32, ISP_HORIZONTAL);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  count = cu_coefficient_beats(builder, &header, STYLE_SMALL, beats);
  put(builder, cu_header_pack(&header));
  for (size_t i = 0; i < count; i++) {
    put(builder, beats[i]);
    if (i == 10)
      put(builder, beat_of_kind(0));
    if (i == 40)
      put(builder, beat_of_kind(5));
    if (i == 70)
      put(builder, beat_of_kind(7));
  }
  put(builder, coef_pack(coef));

  static const int bad[7][5] = {
    { 32,  0, 32, 32, 3 },
    { 32,  0, 32,  4, ISP_HORIZONTAL },
    { 32,  0,  4, 32, ISP_VERTICAL },
    { 56,  0, 16, 16, ISP_NONE },
    { 32, 60, 16,  8, ISP_NONE },
    { 16, 16, 16, 16, ISP_NONE },
    { 28, 28,  8,  8, ISP_NONE }
  };
  for (int i = 0; i < 7; i++) {
    header = make_cu(bad[i][0], bad[i][1], bad[i][2], bad[i][3], bad[i][4]);
    random_modes(&builder->rng, header.mode, 0);
    put_dropped_cu(builder, header);
  }

  // Out-of-range modes and transform types
  static const int bad_mode[4][2] = { { 0, 1 }, { 5, 67 }, { 3, 0 }, { 2, 127 } };
  for (int i = 0; i < 4; i++) {
    header = make_cu(32, 0, 32, 32, ISP_NONE);
    random_modes(&builder->rng, header.mode, 0);
    header.mode[bad_mode[i][0]] = bad_mode[i][1];
    put(builder, cu_header_pack(&header));
    put(builder, coef_pack(coef));
  }
  header = make_cu(32, 0, 32, 32, ISP_NONE);
  random_modes(&builder->rng, header.mode, 0);
  header.trh = 3;
  put(builder, cu_header_pack(&header));
  put(builder, coef_pack(coef));
  header.trh = 0;
  header.trv = 3;
  put(builder, cu_header_pack(&header));
  put(builder, coef_pack(coef));

  // The rest of unit (0, 0), with one short CU
  header = make_cu(32, 0, 32, 32, ISP_VERTICAL);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  put_cu(builder, &header, STYLE_MIXED);

  header = make_cu(0, 32, 32, 16, ISP_NONE);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  count = cu_coefficient_beats(builder, &header, STYLE_SMALL, beats);
  put(builder, cu_header_pack(&header));
  for (size_t i = 0; i < count / 3; i++)
    put(builder, beats[i]);

  header = make_cu(0, 48, 32, 16, ISP_HORIZONTAL);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  put_cu(builder, &header, STYLE_MIXED);

  header = make_cu(32, 32, 32, 32, ISP_NONE);
  random_modes(&builder->rng, header.mode, 1);
  random_types(&builder->rng, &header);
  header.last = 1;
  put_cu(builder, &header, STYLE_MIXED);

  // Unit (1, 0): cut short by the next unit header inside a short CU
  put_unit(builder, 1, 0);
  static const int partial[3][5] = {
    {  0,  0, 32, 32, ISP_HORIZONTAL },
    { 32,  0, 32, 32, ISP_VERTICAL },
    {  0, 32, 32, 32, ISP_NONE }
  };
  for (int i = 0; i < 3; i++) {
    header = make_cu(partial[i][0], partial[i][1], partial[i][2], partial[i][3], partial[i][4]);
    random_modes(&builder->rng, header.mode, 1);
    random_types(&builder->rng, &header);
    count = cu_coefficient_beats(builder, &header, STYLE_MIXED, beats);
    put(builder, cu_header_pack(&header));
    size_t sent = i == 2 ? count / 2 + 3 : count;
    for (size_t b = 0; b < sent; b++)
      put(builder, beats[b]);
  }

  // Units (2, 0) and (0, 1) complete
  static const int quarter[4][3] = {
    {  0,  0, ISP_HORIZONTAL },
    { 32,  0, ISP_NONE },
    {  0, 32, ISP_VERTICAL },
    { 32, 32, ISP_HORIZONTAL }
  };
  for (int unit = 0; unit < 2; unit++) {
    put_unit(builder, unit == 0 ? 2 : 0, unit == 0 ? 0 : 1);
    for (int i = 0; i < 4; i++) {
      header = make_cu(quarter[i][0], quarter[i][1], 32, 32, quarter[i][2]);
      random_modes(&builder->rng, header.mode, 1);
      random_types(&builder->rng, &header);
      header.last = i == 3;
      put_cu(builder, &header, STYLE_MIXED);
    }
  }
}

// ============================================================================
// Case table
// ============================================================================

struct case_def {
  const char *name;
  uint64_t seed;
  int search;
  void (*build)(struct builder *builder);
  const char *description;
};

static const struct case_def cases[] = {
  { "workload",  0x1001, 0, build_workload,
    "Three units (0,1) (1,1) (2,1) of a 3-unit-wide picture, sixteen 16x16 CUs each, "
    "split into four 16x4 SPs, every coefficient non-zero" },
  { "vertical",  0x1001, 0, build_vertical,
    "As workload, with every CU split into four 4x16 SPs" },
  { "random1",   0x2001, 1, build_random1,
    "Three units of a 2-unit-wide picture from row 0, random partitions and contents" },
  { "random2",   0x3001, 1, build_random2,
    "Four units of a 2-unit-wide picture from row 0, random partitions and contents" },
  { "random3",   0x4001, 1, build_random3,
    "Three units of a 2-unit-wide picture from row 5, random partitions and contents" },
  { "edges",     0x5001, 1, build_edges,
    "Units (0,0) (1,0) (2,0) (0,1) (1,1) of a 3-unit-wide picture, at every picture edge" },
  { "modes",     0x6001, 0, build_modes,
    "Modes 2, 18, 34, 50 and 66 alone and in pairs on 8x32, 32x4, 16x4 and 4x16 SPs" },
  { "malformed", 0x7001, 0, build_malformed,
    "Every malformed and out-of-order beat of the parser between normal units" },
  { "lbstall",   0x1001, 0, build_lbstall,
    "The first two units of workload, for a stalled line buffer" },
  { "shapes",    0x8001, 0, build_shapes,
    "Units (0,1) to (4,1) of a 5-unit-wide picture, runs of unsplit 32x32, 32x32 split "
    "vertically and horizontally, 32x8 split in two, unsplit 16x16, and 16x16 split "
    "each way, every coefficient non-zero" },
  { "order",     0x9001, 0, build_order,
    "Four units of a 2-unit-wide picture from row 2, random partitions into SPs of at most "
    "64 samples, CUs in a shuffled order" },
  { "neighbours", 0xB001, 0, build_neighbours,
    "Four units of a 2-unit-wide picture from row 1, CUs that take left-column samples "
    "below them from the CU just before" },
  { "angles",    0xA001, 0, build_angles,
    "Four units of a 2-unit-wide picture from row 1 below noise, 16x4 CUs in raster order "
    "and 4x16 CUs column by column, each negative angle leading with its nearest modes" },
  { "late_reference", 0xC001, 0, build_late_reference,
    "Three pairs of a bright unit (0,0) and a held-over unit (1,0), in which an SP reads "
    "a reference sample from the SP two places before it; the bench holds back the last "
    "coefficient beat of that SP in the first and third pairs" },
  { "corner",    0xD001, 0, build_corner,
    "Units (0,1) to (2,1) and (4,1) to (6,1) of one 8x8 CU each, zero coefficients, the "
    "second and third of each row held-over, the line buffer holding (13 x + 101 l) mod "
    "1024; the above-left corner of the third unit is unavailable in the first row and "
    "available in the second" },
  { "unit_ended", 0xE001, 0, build_unit_ended,
    "Units (0,3) and (4,3) each ended with error UNIT before any CU by a held-over unit "
    "header, (1,3) and (5,3), with one 16x16 CU split horizontally that reads the "
    "above-left corner" },
  { "left_edge", 0xF001, 0, build_left_edge,
    "Units (0,0) (1,0) (2,0), the top half of each in 16x4 CUs in coding-tree order, "
    "alternately unsplit and split into four 4x4 SPs, the left unit available for the "
    "second and third" },
  { "column_order", 0xF101, 0, build_column_order,
    "Units (0,1) (1,1) (2,1) of a 3-unit-wide picture, the top half of each in 4x16 CUs in "
    "coding-tree order, alternately unsplit and split into four 4x4 SPs, the above line "
    "available and the left unit available for the second and third" },
  { "top_row", 0xF201, 0, build_top_row,
    "Units (0,1) to (3,1) of a 4-unit-wide picture, the left half of each in 8x4 CUs split "
    "vertically, the right half in unsplit 16x4 CUs on top and 16x8 CUs split horizontally "
    "below, each quadrant in raster order, the above lines available and the left unit "
    "available from the second on" }
};

const int case_count = (int)(sizeof cases / sizeof cases[0]);

const char *case_name(int index)
{
  return cases[index].name;
}

// ============================================================================
// Requirements on each case
// ============================================================================

static int all_shapes(const long shape[4][4])
{
  for (int w = 0; w < 4; w++)
    for (int h = 0; h < 4; h++)
      if (!shape[w][h])
        return 0;
  return 1;
}

// Returns NULL when the case exercises what it is for, else what it lacks.
static const char *case_shortfall(const char *name, const struct model *model)
{
  const struct model_stats *stats = &model->stats;

  if (!strcmp(name, "malformed")) {
    if (model->error != (ERR_KIND | ERR_CU | ERR_EXTRA | ERR_SHORT | ERR_UNIT))
      return "error flags";
    if (stats->units_aborted != 1 || stats->cus_short != 2)
      return "aborted unit or short CUs";
    return NULL;
  }
  if (!strcmp(name, "unit_ended")) {
    if (model->error != ERR_UNIT || stats->units_aborted != 2)
      return "two units ended by error UNIT";
    return NULL;
  }
  if (model->error)
    return "unexpected error flag";

  if (!strncmp(name, "random", 6)) {
    if (!all_shapes(stats->cu_shape))
      return "a CU shape";
    if (!stats->clip_first || !stats->clip_second)
      return "a transform clip";
    if (!stats->clip_low || !stats->clip_high)
      return "a reconstruction clip";
    if (!stats->sps_zero || !stats->sps_fused || !stats->sps_single)
      return "zero, fused or single SPs";
    if (!stats->cu_isp[ISP_HORIZONTAL] || !stats->cu_isp[ISP_VERTICAL])
      return "an ISP direction";
    for (int i = 0; i < 5; i++)
      if (!stats->mode_chosen[special_modes[i]])
        return "a chosen special mode";
  }
  if (!strcmp(name, "edges")) {
    if (!stats->sps_no_template || !stats->sps_partial_template)
      return "no-template or partial-template SPs";
  }
  if (!strcmp(name, "modes")) {
    for (int i = 0; i < 5; i++)
      if (!stats->mode_chosen[special_modes[i]])
        return "a chosen mode";
  }
  return NULL;
}

// ============================================================================
// Generation
// ============================================================================

static void build_case(const struct case_def *def, uint64_t seed, struct builder *builder)
{
  memset(builder, 0, sizeof *builder);
  rng_seed(&builder->rng, seed);
  fill_lb_init(builder);
  def->build(builder);
}

// Records for each held beat the sample beats sent before it
static void run_case(struct builder *builder, struct model *model,
                     struct model_output *output)
{
  model_init(model, builder->lb_init, output);
  for (size_t i = 0; i < builder->stream.count; i++) {
    for (int h = 0; output && h < builder->hold_count; h++)
      if (builder->hold_beat[h] == i)
        builder->hold_owed[h] = output->samples.count;
    model_feed(model, &builder->stream.item[i]);
  }
}

static int write_info(const char *dir, const struct case_def *def, uint64_t seed,
                      const struct builder *builder, const struct model *model,
                      const struct model_output *output)
{
  char path[1024];
  join_path(path, sizeof path, dir, "info.txt");
  FILE *file = fopen(path, "w");
  if (!file) {
    fprintf(stderr, "ipred_model: cannot write %s\n", path);
    return 0;
  }

  const struct model_stats *stats = &model->stats;
  fprintf(file, "%s\n\n", generated_note);
  fprintf(file, "%s: %s.\n\n", def->name, def->description);
  fprintf(file, "seed                 0x%llx\n", (unsigned long long)seed);
  fprintf(file, "coefficient beats    %zu (dropped %ld)\n", builder->stream.count,
          stats->beats_dropped);
  fprintf(file, "units taken          %ld (held-over %ld, cut short %ld)\n",
          stats->units_taken, stats->units_held_over, stats->units_aborted);
  fprintf(file, "CUs completed        %ld (short %ld)\n", stats->cus_completed, stats->cus_short);
  fprintf(file, "SPs                  %ld (all-zero %ld)\n", stats->sps, stats->sps_zero);
  fprintf(file, "SPs fused            %ld (of two modes %ld)\n", stats->sps_fused,
          stats->sps_fused_pair);
  fprintf(file, "SPs single mode      %ld\n", stats->sps_single);
  fprintf(file, "SPs without template %ld\n", stats->sps_no_template);
  fprintf(file, "SPs partial template %ld\n", stats->sps_partial_template);
  fprintf(file, "transform clips      %ld first stage, %ld second stage\n",
          stats->clip_first, stats->clip_second);
  fprintf(file, "reconstruction clips %ld at 0, %ld at 1023\n", stats->clip_low, stats->clip_high);
  fprintf(file, "modes 2/18/34/50/66  %ld %ld %ld %ld %ld chosen\n",
          stats->mode_chosen[2], stats->mode_chosen[18], stats->mode_chosen[34],
          stats->mode_chosen[50], stats->mode_chosen[66]);
  fprintf(file, "sample beats         %zu\n", output->samples.count);
  fprintf(file, "line-buffer reads    %zu commands\n", output->lb_reads.count);
  fprintf(file, "line-buffer writes   %zu beats\n", output->lb_writes.count);
  fprintf(file, "ERROR UNITS CUS      0x%02x %u %u\n", model->error, model->units, model->cus);
  for (int h = 0; h < builder->hold_count; h++)
    fprintf(file, "held beat            %zu, after sample beat %zu\n", builder->hold_beat[h],
            builder->hold_owed[h]);

  fprintf(file, "CU shapes (W x H: count)\n");
  for (int w = 0; w < 4; w++) {
    fprintf(file, " ");
    for (int h = 0; h < 4; h++)
      fprintf(file, " %2dx%-2d %3ld", 4 << w, 4 << h, stats->cu_shape[w][h]);
    fprintf(file, "\n");
  }
  return fclose(file) == 0;
}

static int write_case(const char *outdir, const struct case_def *def, uint64_t seed,
                      const struct builder *builder, const struct model *model,
                      const struct model_output *output)
{
  char dir[1024];
  join_path(dir, sizeof dir, outdir, def->name);
  if (!make_directory(dir))
    return 0;

  beat_t lb_init[LB_LINES * LB_WIDTH];
  for (int i = 0; i < LB_LINES * LB_WIDTH; i++) {
    beat_clear(&lb_init[i]);
    beat_set(&lb_init[i], 0, 10, builder->lb_init[i]);
  }
  beat_t regs[3];
  uint32_t values[3] = { model->error, model->units, model->cus };
  for (int i = 0; i < 3; i++) {
    beat_clear(&regs[i]);
    beat_set(&regs[i], 0, 32, values[i]);
  }

  int ok = 1;
  ok &= write_hex_file(dir, "coef.hex", builder->stream.item, builder->stream.count, DIGITS_COEF);
  ok &= write_hex_file(dir, "lbinit.hex", lb_init, LB_LINES * LB_WIDTH, DIGITS_LBINIT);
  ok &= write_hex_file(dir, "smp.hex", output->samples.item, output->samples.count, DIGITS_SAMPLE);
  ok &= write_hex_file(dir, "lbrd.hex", output->lb_reads.item, output->lb_reads.count, DIGITS_LB);
  ok &= write_hex_file(dir, "lbwr.hex", output->lb_writes.item, output->lb_writes.count, DIGITS_LB);
  ok &= write_hex_file(dir, "regs.hex", regs, 3, DIGITS_REG);
  if (builder->hold_count > 0) {
    beat_t holds[MAX_HOLDS];
    for (int h = 0; h < builder->hold_count; h++) {
      beat_clear(&holds[h]);
      beat_set(&holds[h], 0, 32, (uint32_t)builder->hold_beat[h]);
      beat_set(&holds[h], 32, 32, (uint32_t)builder->hold_owed[h]);
    }
    ok &= write_hex_file(dir, "hold.hex", holds, (size_t)builder->hold_count, DIGITS_HOLD);
  }
  ok &= write_info(dir, def, seed, builder, model, output);
  return ok;
}

int run_generate(const char *outdir)
{
  static struct builder builder;
  static struct model model;
  int ok = make_directory(outdir);

  for (int c = 0; ok && c < case_count; c++) {
    const struct case_def *def = &cases[c];
    uint64_t seed = def->seed;
    const char *shortfall = NULL;

    // Seed search for the random cases
    for (int attempt = 0; attempt < (def->search ? SEARCH_LIMIT : 1); attempt++) {
      seed = def->seed + (uint64_t)attempt;
      build_case(def, seed, &builder);
      run_case(&builder, &model, NULL);
      shortfall = case_shortfall(def->name, &model);
      if (!shortfall)
        break;
      beat_list_free(&builder.stream);
    }
    if (shortfall) {
      fprintf(stderr, "ipred_model: case %s lacks %s\n", def->name, shortfall);
      return 1;
    }

    struct model_output output;
    memset(&output, 0, sizeof output);
    run_case(&builder, &model, &output);
    ok = write_case(outdir, def, seed, &builder, &model, &output);

    printf("%-10s seed 0x%-6llx units %2u  CUs %3u  SPs %4ld  fused %4ld  "
           "coef %5zu  smp %5zu  lbrd %2zu  lbwr %3zu  error 0x%02x\n",
           def->name, (unsigned long long)seed, model.units, model.cus, model.stats.sps,
           model.stats.sps_fused, builder.stream.count, output.samples.count,
           output.lb_reads.count, output.lb_writes.count, model.error);

    model_output_free(&output);
    beat_list_free(&builder.stream);
  }
  return ok ? 0 : 1;
}
