// ============================================================================
// check.c
// Consistency of the generated case files
// ============================================================================

#include <stdarg.h>
#include <stdio.h>
#include <string.h>

#include "ipred_model.h"

struct case_files {
  struct beat_list coef;
  struct beat_list lb_init;
  struct beat_list samples;
  struct beat_list lb_reads;
  struct beat_list lb_writes;
  struct beat_list regs;
};

static int problems;

static void problem(const char *dir, const char *format, ...)
{
  va_list args;
  va_start(args, format);
  printf("%s: ", dir);
  vprintf(format, args);
  printf("\n");
  va_end(args);
  problems++;
}

static void free_files(struct case_files *files)
{
  beat_list_free(&files->coef);
  beat_list_free(&files->lb_init);
  beat_list_free(&files->samples);
  beat_list_free(&files->lb_reads);
  beat_list_free(&files->lb_writes);
  beat_list_free(&files->regs);
}

// ============================================================================
// Expected streams against a fresh run of the model
// ============================================================================

static void compare_list(const char *dir, const char *name, const struct beat_list *file,
                         const struct beat_list *model)
{
  if (file->count != model->count) {
    printf("%s: %s holds %zu entries, the model gives %zu\n", dir, name,
           file->count, model->count);
    problems++;
    return;
  }
  for (size_t i = 0; i < file->count; i++) {
    if (!beat_equal(&file->item[i], &model->item[i])) {
      printf("%s: %s entry %zu differs from the model\n", dir, name, i);
      problems++;
      return;
    }
  }
}

static void check_against_model(const char *dir, const struct case_files *files)
{
  static struct model model;
  static uint16_t lb_init[LB_LINES * LB_WIDTH];
  struct model_output output;
  memset(&output, 0, sizeof output);

  for (int i = 0; i < LB_LINES * LB_WIDTH; i++)
    lb_init[i] = (uint16_t)beat_get(&files->lb_init.item[i], 0, 10);
  model_init(&model, lb_init, &output);
  for (size_t i = 0; i < files->coef.count; i++)
    model_feed(&model, &files->coef.item[i]);

  compare_list(dir, "smp.hex", &files->samples, &output.samples);
  compare_list(dir, "lbrd.hex", &files->lb_reads, &output.lb_reads);
  compare_list(dir, "lbwr.hex", &files->lb_writes, &output.lb_writes);
  uint32_t values[3] = { model.error, model.units, model.cus };
  for (int i = 0; i < 3; i++)
    if (beat_get(&files->regs.item[i], 0, 32) != values[i])
      problem(dir, "regs.hex entry %d differs from the model (%d)", i, (int)values[i]);

  model_output_free(&output);
}

// ============================================================================
// Sample beats
// ============================================================================

static void check_samples(const char *dir, const struct case_files *files,
                          uint32_t units, uint32_t cus)
{
  static uint8_t seen[UNIT_SIZE][UNIT_SIZE];
  long eoc = 0;
  long eou = 0;
  memset(seen, 0, sizeof seen);

  for (size_t i = 0; i < files->samples.count; i++) {
    const beat_t *beat = &files->samples.item[i];
    struct sample_beat sample;
    sample_unpack(beat, &sample);
    int width = sample.half ? 4 : 8;

    if (beat_get(beat, 93, 3))
      problem(dir, "smp.hex entry %d has bits 95:93 set", (int)i);
    if (sample.half && (beat_get(beat, 40, 32) | beat_get(beat, 72, 8)))
      problem(dir, "smp.hex entry %d is half but has samples 4 to 7", (int)i);
    if (4 * sample.x4 + width > UNIT_SIZE)
      problem(dir, "smp.hex entry %d runs past the unit at x/4 %d", (int)i, sample.x4);
    if (sample.eou && !sample.eoc)
      problem(dir, "smp.hex entry %d has eou without eoc", (int)i);

    // No sample twice inside one CU
    for (int s = 0; s < width; s++) {
      int x = 4 * sample.x4 + s;
      if (x < UNIT_SIZE) {
        if (seen[sample.y][x])
          problem(dir, "smp.hex entry %d repeats column %d of its CU", (int)i, x);
        seen[sample.y][x] = 1;
      }
    }
    if (sample.eoc) {
      eoc++;
      memset(seen, 0, sizeof seen);
    }
    eou += sample.eou;
  }

  if (files->samples.count) {
    struct sample_beat last;
    sample_unpack(&files->samples.item[files->samples.count - 1], &last);
    if (!last.eoc)
      problem(dir, "the last sample beat has no eoc");
  }
  if ((uint32_t)(eoc & 0xffff) != cus)
    problem(dir, "%d eoc flags against CUS %d", (int)eoc, (int)cus);
  if (eou > (long)units)
    problem(dir, "%d eou flags against UNITS %d", (int)eou, (int)units);
}

// ============================================================================
// Line-buffer commands against the unit headers
// ============================================================================

static void check_line_buffer(const char *dir, const struct case_files *files, uint32_t units)
{
  struct lb_command expected[4096];
  int expected_count = 0;
  int header_ux[4096];
  int header_count = 0;
  struct unit_header previous;
  int have_previous = 0;

  // Reads that the interface's table gives for each unit header
  for (size_t i = 0; i < files->coef.count; i++) {
    if (beat_kind(&files->coef.item[i]) != KIND_UNIT)
      continue;
    struct unit_header header;
    unit_header_unpack(&files->coef.item[i], &header);
    int held_over = have_previous && previous.uy == header.uy && previous.ux + 1 == header.ux;
    int x = -1;
    int beats = 0;
    if (held_over) {
      if (header.above_right) {
        x = 64 * header.ux + 64;
        beats = 8;
      }
    } else if (header.above) {
      x = 64 * header.ux;
      beats = header.above_right ? 16 : 8;
    } else if (header.above_right) {
      x = 64 * header.ux + 64;
      beats = 8;
    }
    for (int line = 0; x >= 0 && line < LB_LINES && expected_count < 4096; line++) {
      struct lb_command command = { LB_READ, line, x, beats };
      expected[expected_count++] = command;
    }
    if (header_count < 4096)
      header_ux[header_count++] = header.ux;
    previous = header;
    have_previous = 1;
  }

  if ((int)files->lb_reads.count != expected_count)
    problem(dir, "lbrd.hex holds %d commands, the unit headers give %d",
            (int)files->lb_reads.count, expected_count);
  for (int i = 0; i < expected_count && i < (int)files->lb_reads.count; i++) {
    struct lb_command got;
    lb_command_unpack(&files->lb_reads.item[i], &got);
    if (beat_get(&files->lb_reads.item[i], 22, 32) || beat_get(&files->lb_reads.item[i], 54, 26))
      problem(dir, "lbrd.hex entry %d has bits 79:22 set", i);
    if (memcmp(&got, &expected[i], sizeof got) != 0)
      problem(dir, "lbrd.hex entry %d is not the read of line %d", i, expected[i].line);
  }

  // Write-back: three commands of eight data beats for each completed unit
  size_t group = 3 * (1 + 8);
  if (files->lb_writes.count % group)
    problem(dir, "lbwr.hex holds %d beats, not whole write-backs",
            (int)files->lb_writes.count);
  int groups = (int)(files->lb_writes.count / group);
  if ((uint32_t)groups != units)
    problem(dir, "%d write-backs against UNITS %d", groups, (int)units);
  if (groups > header_count)
    problem(dir, "%d write-backs for %d unit headers", groups, header_count);
  for (int g = 0; g < groups && g < header_count; g++) {
    for (int line = 0; line < LB_LINES; line++) {
      const beat_t *beat = &files->lb_writes.item[(size_t)g * group + (size_t)line * 9];
      struct lb_command got;
      struct lb_command want = { LB_WRITE, line, 64 * header_ux[g], 8 };
      lb_command_unpack(beat, &got);
      if (memcmp(&got, &want, sizeof got) != 0 ||
          beat_get(beat, 22, 32) || beat_get(beat, 54, 26))
        problem(dir, "write-back %d, line %d, has a wrong command", g, line);
    }
  }
}

// ============================================================================
// One case folder
// ============================================================================

static int check_case(const char *dir)
{
  struct case_files files;
  memset(&files, 0, sizeof files);
  int before = problems;

  int ok = 1;
  ok &= read_hex_file(dir, "coef.hex", DIGITS_COEF, &files.coef);
  ok &= read_hex_file(dir, "lbinit.hex", DIGITS_LBINIT, &files.lb_init);
  ok &= read_hex_file(dir, "smp.hex", DIGITS_SAMPLE, &files.samples);
  ok &= read_hex_file(dir, "lbrd.hex", DIGITS_LB, &files.lb_reads);
  ok &= read_hex_file(dir, "lbwr.hex", DIGITS_LB, &files.lb_writes);
  ok &= read_hex_file(dir, "regs.hex", DIGITS_REG, &files.regs);
  if (!ok) {
    problems++;
    free_files(&files);
    return 0;
  }

  if (files.lb_init.count != LB_LINES * LB_WIDTH)
    problem(dir, "lbinit.hex holds %d entries, not %d", (int)files.lb_init.count,
            LB_LINES * LB_WIDTH);
  else
    for (size_t i = 0; i < files.lb_init.count; i++)
      if (beat_get(&files.lb_init.item[i], 0, 12) > SAMPLE_MAX)
        problem(dir, "lbinit.hex entry %d exceeds %d", (int)i, SAMPLE_MAX);
  if (files.regs.count != 3)
    problem(dir, "regs.hex holds %d entries, not %d", (int)files.regs.count, 3);

  if (problems == before) {
    uint32_t error = beat_get(&files.regs.item[0], 0, 32);
    uint32_t units = beat_get(&files.regs.item[1], 0, 32);
    uint32_t cus = beat_get(&files.regs.item[2], 0, 32);
    if (error & ~(uint32_t)(ERR_LB - 1))
      problem(dir, "ERROR 0x%x has flags that the stream cannot raise", (int)error);
    check_against_model(dir, &files);
    check_samples(dir, &files, units, cus);
    check_line_buffer(dir, &files, units);
  }

  free_files(&files);
  return problems == before;
}

int run_check(const char *root)
{
  int failed = 0;
  problems = 0;
  for (int c = 0; c < case_count; c++) {
    char dir[1024];
    join_path(dir, sizeof dir, root, case_name(c));
    int ok = check_case(dir);
    printf("%-10s %s\n", case_name(c), ok ? "PASS" : "FAIL");
    failed += !ok;
  }
  if (failed) {
    printf("check: FAIL, %d of %d cases\n", failed, case_count);
    return 1;
  }
  printf("check: PASS, %d cases\n", case_count);
  return 0;
}
