// ============================================================================
// ipred_model.h
// Types and functions of the reference model
// ============================================================================

#ifndef IPRED_MODEL_H
#define IPRED_MODEL_H

#include <stddef.h>
#include <stdint.h>

// ============================================================================
// Sizes
// ============================================================================

#define UNIT_SIZE       64
#define UNIT_BLOCKS     16
#define MAX_BLOCK       32
#define MAX_LINE        (2 * MAX_BLOCK + 4)
#define LB_LINES        3
#define LB_WIDTH        1024
#define ABOVE_FIRST_X   (-4)
#define ABOVE_WIDTH     132
#define LEFT_COLUMNS    3
#define SAMPLE_MAX      1023
#define SAMPLE_MID      512
#define CANDIDATES      6
#define MODE_MIN        2
#define MODE_MAX        66

enum beat_kind {
  KIND_UNIT = 1,
  KIND_CU   = 2,
  KIND_COEF = 3
};

enum transform_type {
  TR_DCT2 = 0,
  TR_DST7 = 1,
  TR_DCT8 = 2
};

enum isp_split {
  ISP_NONE       = 0,
  ISP_HORIZONTAL = 1,
  ISP_VERTICAL   = 2
};

enum error_flag {
  ERR_KIND  = 1 << 0,
  ERR_CU    = 1 << 1,
  ERR_EXTRA = 1 << 2,
  ERR_SHORT = 1 << 3,
  ERR_UNIT  = 1 << 4,
  ERR_LB    = 1 << 5
};

enum lb_op {
  LB_READ  = 1,
  LB_WRITE = 2
};

static inline int64_t floor_shift(int64_t value, int bits)
{
  if (value >= 0)
    return value >> bits;
  return -((-value + ((int64_t)1 << bits) - 1) >> bits);
}

static inline int64_t clip_range(int64_t value, int64_t low, int64_t high)
{
  return value < low ? low : (value > high ? high : value);
}

void fatal(const char *format, ...);

// ============================================================================
// Beats (beat.c)
// ============================================================================

typedef struct {
  uint32_t word[5];
} beat_t;

struct beat_list {
  beat_t *item;
  size_t  count;
  size_t  capacity;
};

struct unit_header {
  int ux;
  int uy;
  int left;
  int above;
  int above_left;
  int above_right;
};

struct cu_header {
  int cu_x;
  int cu_y;
  int log2w;
  int log2h;
  int isp;
  int mode[CANDIDATES];
  int trh;
  int trv;
  int last;
};

struct sample_beat {
  int sample[8];
  int x4;
  int y;
  int half;
  int eoc;
  int eou;
};

struct lb_command {
  int op;
  int line;
  int x;
  int beats;
};

void     beat_clear(beat_t *beat);
void     beat_set(beat_t *beat, int lsb, int width, uint32_t value);
uint32_t beat_get(const beat_t *beat, int lsb, int width);
int      beat_equal(const beat_t *a, const beat_t *b);
void     beat_hex(const beat_t *beat, int digits, char *text);
int      beat_parse_hex(const char *text, int digits, beat_t *beat);

void beat_list_push(struct beat_list *list, const beat_t *beat);
void beat_list_free(struct beat_list *list);

int    beat_kind(const beat_t *beat);
beat_t beat_of_kind(int kind);
beat_t unit_header_pack(const struct unit_header *header);
void   unit_header_unpack(const beat_t *beat, struct unit_header *header);
beat_t cu_header_pack(const struct cu_header *header);
void   cu_header_unpack(const beat_t *beat, struct cu_header *header);
beat_t coef_pack(const int32_t coef[8]);
void   coef_unpack(const beat_t *beat, int32_t coef[8]);
beat_t sample_pack(const struct sample_beat *sample);
void   sample_unpack(const beat_t *beat, struct sample_beat *sample);
beat_t lb_command_pack(const struct lb_command *command);
void   lb_command_unpack(const beat_t *beat, struct lb_command *command);
beat_t lb_data_pack(const int sample[8]);

// ============================================================================
// Tables (tables.c)
// ============================================================================

extern const int intra_angle[MODE_MAX + 1];
extern const int filter_taps[32][4];

int transform_entry(int type, int points, int k, int n);
const int16_t *transform_matrix(int type, int points);

// ============================================================================
// Inverse transform (transform.c)
// ============================================================================

struct transform_counts {
  long clip_first;
  long clip_second;
};

void inverse_transform(int trh, int trv, int width, int height,
                       const int32_t *coef, int32_t *residual,
                       struct transform_counts *counts);

// ============================================================================
// Unit context and prediction (predict.c)
// ============================================================================

struct unit_ctx {
  struct unit_header header;
  int     avail_above_left;
  int     avail_above;
  int     avail_above_right;
  int16_t above[LB_LINES][ABOVE_WIDTH];
  int16_t left[LEFT_COLUMNS][UNIT_SIZE];
  uint8_t left_avail[UNIT_BLOCKS];
  int16_t rec[UNIT_SIZE][UNIT_SIZE];
  uint8_t done[UNIT_BLOCKS][UNIT_BLOCKS];
  uint8_t occupied[UNIT_BLOCKS][UNIT_BLOCKS];
};

struct ref_line {
  int     length;
  int     available;
  int16_t row[MAX_LINE + 1];
  int16_t column[MAX_LINE + 1];
};

struct sp_decision {
  int     blocks_used;
  int     blocks_total;
  int64_t cost[CANDIDATES];
  int     first;
  int     second;
  int     mode1;
  int     mode2;
  int     fused;
  int     weight1;
};

int  unit_sample(const struct unit_ctx *unit, int x, int y, int *value);
void reference_line(const struct unit_ctx *unit, int bx, int by, int distance,
                    int length, struct ref_line *line);
int  predict_sample(const struct ref_line *line, int mode, int u, int v);
int64_t satd_2x4(int difference[2][4]);
int64_t satd_4x2(int difference[4][2]);
int  fusion_weight(int64_t cost1, int64_t cost2);
void choose_modes(const struct unit_ctx *unit, int bx, int by, int bw, int bh,
                  const int mode[CANDIDATES], struct sp_decision *decision);
void predict_block(const struct unit_ctx *unit, int bx, int by, int bw, int bh,
                   const struct sp_decision *decision, int16_t *prediction);

// ============================================================================
// Stream model (stream.c)
// ============================================================================

struct model_output {
  struct beat_list samples;
  struct beat_list lb_reads;
  struct beat_list lb_writes;
};

struct model_stats {
  long units_taken;
  long units_held_over;
  long units_aborted;
  long cus_completed;
  long cus_short;
  long sps;
  long sps_zero;
  long sps_fused;
  long sps_fused_pair;
  long sps_single;
  long sps_no_template;
  long sps_partial_template;
  long clip_first;
  long clip_second;
  long clip_low;
  long clip_high;
  long beats_dropped;
  long mode_chosen[MODE_MAX + 1];
  long sp_shape[4][4];
  long cu_shape[4][4];
  long cu_isp[3];
};

struct cu_ctx {
  struct cu_header header;
  int     x0;
  int     y0;
  int     width;
  int     height;
  int     sp_count;
  int     sp_index;
  int     coef_count;
  int32_t coef[MAX_BLOCK * MAX_BLOCK];
};

struct model {
  int waiting;
  int unit_open;
  int cu_open;
  int skipping;
  int have_previous;
  struct unit_ctx unit;
  struct unit_ctx previous;
  struct cu_ctx cu;
  uint16_t lb[LB_LINES][LB_WIDTH];
  uint32_t error;
  uint32_t units;
  uint32_t cus;
  struct model_stats stats;
  struct model_output *output;
};

int  sp_count_of(int width, int height, int isp);
void sp_geometry(int x0, int y0, int width, int height, int isp, int index,
                 int *x, int *y, int *w, int *h);
void model_init(struct model *model, const uint16_t *lb_init,
                struct model_output *output);
void model_feed(struct model *model, const beat_t *beat);
void model_output_free(struct model_output *output);

// ============================================================================
// Case files (casefile.c)
// ============================================================================

#define DIGITS_COEF    40
#define DIGITS_SAMPLE  24
#define DIGITS_LB      20
#define DIGITS_LBINIT  3
#define DIGITS_REG     8
#define DIGITS_HOLD    16

extern const char *const generated_note;

int  write_hex_file(const char *dir, const char *name, const beat_t *entry,
                    size_t count, int digits);
int  read_hex_file(const char *dir, const char *name, int digits,
                   struct beat_list *list);
int  make_directory(const char *path);
void join_path(char *path, size_t size, const char *dir, const char *name);

// ============================================================================
// Random numbers (rng.c)
// ============================================================================

struct rng {
  uint64_t state;
};

void     rng_seed(struct rng *rng, uint64_t seed);
uint32_t rng_next(struct rng *rng);
int      rng_range(struct rng *rng, int low, int high);
int      rng_chance(struct rng *rng, int percent);

// ============================================================================
// Sub-commands
// ============================================================================

extern const int case_count;
const char *case_name(int index);

int run_selftest(void);
int run_generate(const char *outdir);
int run_check(const char *dir);

#endif
