// ============================================================================
// beat.c
// Bit fields of the port beats
// ============================================================================

#include <stdlib.h>
#include <string.h>

#include "ipred_model.h"

// ============================================================================
// Field positions
// ============================================================================

#define KIND_LSB          157

#define UNIT_UX_LSB       0
#define UNIT_UY_LSB       10
#define UNIT_LEFT         20
#define UNIT_ABOVE        21
#define UNIT_ABOVE_LEFT   22
#define UNIT_ABOVE_RIGHT  23

#define CU_X_LSB          0
#define CU_Y_LSB          4
#define CU_LOG2W_LSB      8
#define CU_LOG2H_LSB      10
#define CU_ISP_LSB        12
#define CU_MODE_LSB       14
#define CU_TRH_LSB        56
#define CU_TRV_LSB        58
#define CU_LAST           60

#define SMP_X_LSB         80
#define SMP_Y_LSB         84
#define SMP_HALF          90
#define SMP_EOC           91
#define SMP_EOU           92

#define LB_OP_LSB         0
#define LB_LINE_LSB       2
#define LB_X_LSB          4
#define LB_BEATS_LSB      17

// ============================================================================
// Raw bits
// ============================================================================

void beat_clear(beat_t *beat)
{
  memset(beat, 0, sizeof *beat);
}

void beat_set(beat_t *beat, int lsb, int width, uint32_t value)
{
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit & 31);
    if ((value >> i) & 1u)
      beat->word[bit >> 5] |= mask;
    else
      beat->word[bit >> 5] &= ~mask;
  }
}

uint32_t beat_get(const beat_t *beat, int lsb, int width)
{
  uint32_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    if ((beat->word[bit >> 5] >> (bit & 31)) & 1u)
      value |= 1u << i;
  }
  return value;
}

int beat_equal(const beat_t *a, const beat_t *b)
{
  return memcmp(a->word, b->word, sizeof a->word) == 0;
}

void beat_hex(const beat_t *beat, int digits, char *text)
{
  static const char hex[] = "0123456789abcdef";
  for (int i = 0; i < digits; i++)
    text[i] = hex[beat_get(beat, 4 * (digits - 1 - i), 4)];
  text[digits] = '\0';
}

// Accepts exactly the given number of lower-case digits, so that a file in
// another width or case is reported rather than read in part.
int beat_parse_hex(const char *text, int digits, beat_t *beat)
{
  beat_clear(beat);
  for (int i = 0; i < digits; i++) {
    char c = text[i];
    int nibble;
    if (c >= '0' && c <= '9')
      nibble = c - '0';
    else if (c >= 'a' && c <= 'f')
      nibble = c - 'a' + 10;
    else
      return 0;
    beat_set(beat, 4 * (digits - 1 - i), 4, (uint32_t)nibble);
  }
  return text[digits] == '\0';
}

// ============================================================================
// Lists
// ============================================================================

void beat_list_push(struct beat_list *list, const beat_t *beat)
{
  if (list->count == list->capacity) {
    size_t capacity = list->capacity ? 2 * list->capacity : 256;
    beat_t *item = realloc(list->item, capacity * sizeof *item);
    if (!item)
      fatal("out of memory");
    list->item = item;
    list->capacity = capacity;
  }
  list->item[list->count++] = *beat;
}

void beat_list_free(struct beat_list *list)
{
  free(list->item);
  memset(list, 0, sizeof *list);
}

// ============================================================================
// Coefficient and syntax beats
// ============================================================================

int beat_kind(const beat_t *beat)
{
  return (int)beat_get(beat, KIND_LSB, 3);
}

beat_t beat_of_kind(int kind)
{
  beat_t beat;
  beat_clear(&beat);
  beat_set(&beat, KIND_LSB, 3, (uint32_t)kind);
  return beat;
}

beat_t unit_header_pack(const struct unit_header *header)
{
  beat_t beat = beat_of_kind(KIND_UNIT);
  beat_set(&beat, UNIT_UX_LSB, 10, (uint32_t)header->ux);
  beat_set(&beat, UNIT_UY_LSB, 10, (uint32_t)header->uy);
  beat_set(&beat, UNIT_LEFT, 1, (uint32_t)header->left);
  beat_set(&beat, UNIT_ABOVE, 1, (uint32_t)header->above);
  beat_set(&beat, UNIT_ABOVE_LEFT, 1, (uint32_t)header->above_left);
  beat_set(&beat, UNIT_ABOVE_RIGHT, 1, (uint32_t)header->above_right);
  return beat;
}

void unit_header_unpack(const beat_t *beat, struct unit_header *header)
{
  header->ux = (int)beat_get(beat, UNIT_UX_LSB, 10);
  header->uy = (int)beat_get(beat, UNIT_UY_LSB, 10);
  header->left = (int)beat_get(beat, UNIT_LEFT, 1);
  header->above = (int)beat_get(beat, UNIT_ABOVE, 1);
  header->above_left = (int)beat_get(beat, UNIT_ABOVE_LEFT, 1);
  header->above_right = (int)beat_get(beat, UNIT_ABOVE_RIGHT, 1);
}

beat_t cu_header_pack(const struct cu_header *header)
{
  beat_t beat = beat_of_kind(KIND_CU);
  beat_set(&beat, CU_X_LSB, 4, (uint32_t)header->cu_x);
  beat_set(&beat, CU_Y_LSB, 4, (uint32_t)header->cu_y);
  beat_set(&beat, CU_LOG2W_LSB, 2, (uint32_t)header->log2w);
  beat_set(&beat, CU_LOG2H_LSB, 2, (uint32_t)header->log2h);
  beat_set(&beat, CU_ISP_LSB, 2, (uint32_t)header->isp);
  for (int i = 0; i < CANDIDATES; i++)
    beat_set(&beat, CU_MODE_LSB + 7 * i, 7, (uint32_t)header->mode[i]);
  beat_set(&beat, CU_TRH_LSB, 2, (uint32_t)header->trh);
  beat_set(&beat, CU_TRV_LSB, 2, (uint32_t)header->trv);
  beat_set(&beat, CU_LAST, 1, (uint32_t)header->last);
  return beat;
}

void cu_header_unpack(const beat_t *beat, struct cu_header *header)
{
  header->cu_x = (int)beat_get(beat, CU_X_LSB, 4);
  header->cu_y = (int)beat_get(beat, CU_Y_LSB, 4);
  header->log2w = (int)beat_get(beat, CU_LOG2W_LSB, 2);
  header->log2h = (int)beat_get(beat, CU_LOG2H_LSB, 2);
  header->isp = (int)beat_get(beat, CU_ISP_LSB, 2);
  for (int i = 0; i < CANDIDATES; i++)
    header->mode[i] = (int)beat_get(beat, CU_MODE_LSB + 7 * i, 7);
  header->trh = (int)beat_get(beat, CU_TRH_LSB, 2);
  header->trv = (int)beat_get(beat, CU_TRV_LSB, 2);
  header->last = (int)beat_get(beat, CU_LAST, 1);
}

beat_t coef_pack(const int32_t coef[8])
{
  beat_t beat = beat_of_kind(KIND_COEF);
  for (int i = 0; i < 8; i++)
    beat_set(&beat, 16 * i, 16, (uint32_t)coef[i] & 0xffffu);
  return beat;
}

void coef_unpack(const beat_t *beat, int32_t coef[8])
{
  for (int i = 0; i < 8; i++)
    coef[i] = (int16_t)(uint16_t)beat_get(beat, 16 * i, 16);
}

// ============================================================================
// Sample beats
// ============================================================================

beat_t sample_pack(const struct sample_beat *sample)
{
  beat_t beat;
  beat_clear(&beat);
  int count = sample->half ? 4 : 8;
  for (int i = 0; i < count; i++)
    beat_set(&beat, 10 * i, 10, (uint32_t)sample->sample[i]);
  beat_set(&beat, SMP_X_LSB, 4, (uint32_t)sample->x4);
  beat_set(&beat, SMP_Y_LSB, 6, (uint32_t)sample->y);
  beat_set(&beat, SMP_HALF, 1, (uint32_t)sample->half);
  beat_set(&beat, SMP_EOC, 1, (uint32_t)sample->eoc);
  beat_set(&beat, SMP_EOU, 1, (uint32_t)sample->eou);
  return beat;
}

void sample_unpack(const beat_t *beat, struct sample_beat *sample)
{
  for (int i = 0; i < 8; i++)
    sample->sample[i] = (int)beat_get(beat, 10 * i, 10);
  sample->x4 = (int)beat_get(beat, SMP_X_LSB, 4);
  sample->y = (int)beat_get(beat, SMP_Y_LSB, 6);
  sample->half = (int)beat_get(beat, SMP_HALF, 1);
  sample->eoc = (int)beat_get(beat, SMP_EOC, 1);
  sample->eou = (int)beat_get(beat, SMP_EOU, 1);
}

// ============================================================================
// Line-buffer beats
// ============================================================================

beat_t lb_command_pack(const struct lb_command *command)
{
  beat_t beat;
  beat_clear(&beat);
  beat_set(&beat, LB_OP_LSB, 2, (uint32_t)command->op);
  beat_set(&beat, LB_LINE_LSB, 2, (uint32_t)command->line);
  beat_set(&beat, LB_X_LSB, 13, (uint32_t)command->x);
  beat_set(&beat, LB_BEATS_LSB, 5, (uint32_t)command->beats);
  return beat;
}

void lb_command_unpack(const beat_t *beat, struct lb_command *command)
{
  command->op = (int)beat_get(beat, LB_OP_LSB, 2);
  command->line = (int)beat_get(beat, LB_LINE_LSB, 2);
  command->x = (int)beat_get(beat, LB_X_LSB, 13);
  command->beats = (int)beat_get(beat, LB_BEATS_LSB, 5);
}

beat_t lb_data_pack(const int sample[8])
{
  beat_t beat;
  beat_clear(&beat);
  for (int i = 0; i < 8; i++)
    beat_set(&beat, 10 * i, 10, (uint32_t)sample[i]);
  return beat;
}
