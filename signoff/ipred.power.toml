# ==============================================================================
# ipred.power.toml
# Supply feed points, written by scripts/power_sources.tcl
# ==============================================================================

# Generated from the floorplan's M9 straps; make power_sources writes it anew
# when the outline or the grid changes.

[power]
sources.VDD = [
  ["M9", 17.880, 17.000],
  ["M9", 17.880, 25.000],
  ["M9", 17.880, 33.000],
  ["M9", 27.480, 17.000],
  ["M9", 27.480, 25.000],
  ["M9", 27.480, 33.000],
  ["M9", 17.880, 117.000],
  ["M9", 17.880, 125.000],
  ["M9", 17.880, 133.000],
  ["M9", 27.480, 117.000],
  ["M9", 27.480, 125.000],
  ["M9", 27.480, 133.000],
  ["M9", 75.480, 67.000],
  ["M9", 75.480, 75.000],
  ["M9", 75.480, 83.000],
  ["M9", 123.480, 17.000],
  ["M9", 123.480, 25.000],
  ["M9", 123.480, 33.000],
  ["M9", 123.480, 117.000],
  ["M9", 123.480, 125.000],
  ["M9", 123.480, 133.000],
  ["M9", 171.480, 67.000],
  ["M9", 171.480, 75.000],
  ["M9", 171.480, 83.000],
  ["M9", 181.080, 67.000],
  ["M9", 181.080, 75.000],
  ["M9", 181.080, 83.000],
  ["M9", 219.480, 17.000],
  ["M9", 219.480, 25.000],
  ["M9", 219.480, 33.000],
  ["M9", 229.080, 17.000],
  ["M9", 229.080, 25.000],
  ["M9", 229.080, 33.000],
  ["M9", 219.480, 117.000],
  ["M9", 219.480, 125.000],
  ["M9", 219.480, 133.000],
  ["M9", 229.080, 117.000],
  ["M9", 229.080, 125.000],
  ["M9", 229.080, 133.000],
  ["M9", 267.480, 67.000],
  ["M9", 267.480, 75.000],
  ["M9", 267.480, 83.000],
]
sources.VSS = [
  ["M9", 22.680, 67.000],
  ["M9", 22.680, 75.000],
  ["M9", 22.680, 83.000],
  ["M9", 32.280, 67.000],
  ["M9", 32.280, 75.000],
  ["M9", 32.280, 83.000],
  ["M9", 70.680, 17.000],
  ["M9", 70.680, 25.000],
  ["M9", 70.680, 33.000],
  ["M9", 80.280, 17.000],
  ["M9", 80.280, 25.000],
  ["M9", 80.280, 33.000],
  ["M9", 70.680, 117.000],
  ["M9", 70.680, 125.000],
  ["M9", 70.680, 133.000],
  ["M9", 80.280, 117.000],
  ["M9", 80.280, 125.000],
  ["M9", 80.280, 133.000],
  ["M9", 118.680, 67.000],
  ["M9", 118.680, 75.000],
  ["M9", 118.680, 83.000],
  ["M9", 128.280, 67.000],
  ["M9", 128.280, 75.000],
  ["M9", 128.280, 83.000],
  ["M9", 176.280, 17.000],
  ["M9", 176.280, 25.000],
  ["M9", 176.280, 33.000],
  ["M9", 176.280, 117.000],
  ["M9", 176.280, 125.000],
  ["M9", 176.280, 133.000],
  ["M9", 224.280, 67.000],
  ["M9", 224.280, 75.000],
  ["M9", 224.280, 83.000],
  ["M9", 272.280, 17.000],
  ["M9", 272.280, 25.000],
  ["M9", 272.280, 33.000],
  ["M9", 272.280, 117.000],
  ["M9", 272.280, 125.000],
  ["M9", 272.280, 133.000],
]
