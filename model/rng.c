// ============================================================================
// rng.c
// Xorshift generator for the test cases
// ============================================================================

#include "ipred_model.h"

void rng_seed(struct rng *rng, uint64_t seed)
{
  // Spread the seed so that neighbouring seeds give unrelated streams
  uint64_t z = seed + 0x9e3779b97f4a7c15ull;
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  z ^= z >> 31;
  rng->state = z ? z : 1;
}

uint32_t rng_next(struct rng *rng)
{
  uint64_t x = rng->state;
  x ^= x >> 12;
  x ^= x << 25;
  x ^= x >> 27;
  rng->state = x;
  return (uint32_t)((x * 0x2545f4914f6cdd1dull) >> 32);
}

int rng_range(struct rng *rng, int low, int high)
{
  uint32_t span = (uint32_t)(high - low + 1);
  return low + (int)(rng_next(rng) % span);
}

int rng_chance(struct rng *rng, int percent)
{
  return rng_range(rng, 0, 99) < percent;
}
