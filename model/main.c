// ============================================================================
// main.c
// Command line of ipred_model
// ============================================================================

#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ipred_model.h"

void fatal(const char *format, ...)
{
  va_list args;
  va_start(args, format);
  fprintf(stderr, "ipred_model: ");
  vfprintf(stderr, format, args);
  fprintf(stderr, "\n");
  va_end(args);
  exit(2);
}

static int usage(void)
{
  fprintf(stderr,
          "usage: ipred_model selftest\n"
          "       ipred_model gen OUTDIR\n"
          "       ipred_model check DIR\n");
  return 2;
}

int main(int argc, char **argv)
{
  if (argc == 2 && !strcmp(argv[1], "selftest"))
    return run_selftest();
  if (argc == 3 && !strcmp(argv[1], "gen"))
    return run_generate(argv[2]);
  if (argc == 3 && !strcmp(argv[1], "check"))
    return run_check(argv[2]);
  return usage();
}
