# ==============================================================================
# ipred.power.toml
# Supply feed points, written by scripts/power_sources.tcl
# ==============================================================================

# Generated from the M9 straps of final.def, for bumps of 16.0 um
# on a 50.0 um checkerboard with a VDD bump at (25.000, 25.000) um.
# make signoff writes it anew before each run.

[power]
sources.VDD = [
  ["M9", 17.460, 17.000],
  ["M9", 17.460, 25.000],
  ["M9", 17.460, 33.000],
  ["M9", 18.500, 17.000],
  ["M9", 18.500, 25.000],
  ["M9", 18.500, 33.000],
  ["M9", 19.540, 17.000],
  ["M9", 19.540, 25.000],
  ["M9", 19.540, 33.000],
  ["M9", 20.580, 17.000],
  ["M9", 20.580, 25.000],
  ["M9", 20.580, 33.000],
  ["M9", 21.620, 17.000],
  ["M9", 21.620, 25.000],
  ["M9", 21.620, 33.000],
  ["M9", 22.660, 17.000],
  ["M9", 22.660, 25.000],
  ["M9", 22.660, 33.000],
  ["M9", 23.700, 17.000],
  ["M9", 23.700, 25.000],
  ["M9", 23.700, 33.000],
  ["M9", 24.740, 17.000],
  ["M9", 24.740, 25.000],
  ["M9", 24.740, 33.000],
  ["M9", 25.780, 17.000],
  ["M9", 25.780, 25.000],
  ["M9", 25.780, 33.000],
  ["M9", 26.820, 17.000],
  ["M9", 26.820, 25.000],
  ["M9", 26.820, 33.000],
  ["M9", 27.860, 17.000],
  ["M9", 27.860, 25.000],
  ["M9", 27.860, 33.000],
  ["M9", 28.900, 17.000],
  ["M9", 28.900, 25.000],
  ["M9", 28.900, 33.000],
  ["M9", 29.940, 17.000],
  ["M9", 29.940, 25.000],
  ["M9", 29.940, 33.000],
  ["M9", 30.980, 17.000],
  ["M9", 30.980, 25.000],
  ["M9", 30.980, 33.000],
  ["M9", 32.020, 17.000],
  ["M9", 32.020, 25.000],
  ["M9", 32.020, 33.000],
  ["M9", 17.460, 117.000],
  ["M9", 17.460, 125.000],
  ["M9", 17.460, 133.000],
  ["M9", 18.500, 117.000],
  ["M9", 18.500, 125.000],
  ["M9", 18.500, 133.000],
  ["M9", 19.540, 117.000],
  ["M9", 19.540, 125.000],
  ["M9", 19.540, 133.000],
  ["M9", 20.580, 117.000],
  ["M9", 20.580, 125.000],
  ["M9", 20.580, 133.000],
  ["M9", 21.620, 117.000],
  ["M9", 21.620, 125.000],
  ["M9", 21.620, 133.000],
  ["M9", 22.660, 117.000],
  ["M9", 22.660, 125.000],
  ["M9", 22.660, 133.000],
  ["M9", 23.700, 117.000],
  ["M9", 23.700, 125.000],
  ["M9", 23.700, 133.000],
  ["M9", 24.740, 117.000],
  ["M9", 24.740, 125.000],
  ["M9", 24.740, 133.000],
  ["M9", 25.780, 117.000],
  ["M9", 25.780, 125.000],
  ["M9", 25.780, 133.000],
  ["M9", 26.820, 117.000],
  ["M9", 26.820, 125.000],
  ["M9", 26.820, 133.000],
  ["M9", 27.860, 117.000],
  ["M9", 27.860, 125.000],
  ["M9", 27.860, 133.000],
  ["M9", 28.900, 117.000],
  ["M9", 28.900, 125.000],
  ["M9", 28.900, 133.000],
  ["M9", 29.940, 117.000],
  ["M9", 29.940, 125.000],
  ["M9", 29.940, 133.000],
  ["M9", 30.980, 117.000],
  ["M9", 30.980, 125.000],
  ["M9", 30.980, 133.000],
  ["M9", 32.020, 117.000],
  ["M9", 32.020, 125.000],
  ["M9", 32.020, 133.000],
  ["M9", 67.380, 67.000],
  ["M9", 67.380, 75.000],
  ["M9", 67.380, 83.000],
  ["M9", 68.420, 67.000],
  ["M9", 68.420, 75.000],
  ["M9", 68.420, 83.000],
  ["M9", 69.460, 67.000],
  ["M9", 69.460, 75.000],
  ["M9", 69.460, 83.000],
  ["M9", 70.500, 67.000],
  ["M9", 70.500, 75.000],
  ["M9", 70.500, 83.000],
  ["M9", 71.540, 67.000],
  ["M9", 71.540, 75.000],
  ["M9", 71.540, 83.000],
  ["M9", 72.580, 67.000],
  ["M9", 72.580, 75.000],
  ["M9", 72.580, 83.000],
  ["M9", 73.620, 67.000],
  ["M9", 73.620, 75.000],
  ["M9", 73.620, 83.000],
  ["M9", 74.660, 67.000],
  ["M9", 74.660, 75.000],
  ["M9", 74.660, 83.000],
  ["M9", 75.700, 67.000],
  ["M9", 75.700, 75.000],
  ["M9", 75.700, 83.000],
  ["M9", 76.740, 67.000],
  ["M9", 76.740, 75.000],
  ["M9", 76.740, 83.000],
  ["M9", 77.780, 67.000],
  ["M9", 77.780, 75.000],
  ["M9", 77.780, 83.000],
  ["M9", 78.820, 67.000],
  ["M9", 78.820, 75.000],
  ["M9", 78.820, 83.000],
  ["M9", 79.860, 67.000],
  ["M9", 79.860, 75.000],
  ["M9", 79.860, 83.000],
  ["M9", 80.900, 67.000],
  ["M9", 80.900, 75.000],
  ["M9", 80.900, 83.000],
  ["M9", 81.940, 67.000],
  ["M9", 81.940, 75.000],
  ["M9", 81.940, 83.000],
  ["M9", 82.980, 67.000],
  ["M9", 82.980, 75.000],
  ["M9", 82.980, 83.000],
  ["M9", 67.380, 167.000],
  ["M9", 67.380, 174.420],
  ["M9", 68.420, 167.000],
  ["M9", 68.420, 174.420],
  ["M9", 69.460, 167.000],
  ["M9", 69.460, 174.420],
  ["M9", 70.500, 167.000],
  ["M9", 70.500, 174.420],
  ["M9", 71.540, 167.000],
  ["M9", 71.540, 174.420],
  ["M9", 72.580, 167.000],
  ["M9", 72.580, 174.420],
  ["M9", 73.620, 167.000],
  ["M9", 73.620, 174.420],
  ["M9", 74.660, 167.000],
  ["M9", 74.660, 174.420],
  ["M9", 75.700, 167.000],
  ["M9", 75.700, 174.420],
  ["M9", 76.740, 167.000],
  ["M9", 76.740, 174.420],
  ["M9", 77.780, 167.000],
  ["M9", 77.780, 174.420],
  ["M9", 78.820, 167.000],
  ["M9", 78.820, 174.420],
  ["M9", 79.860, 167.000],
  ["M9", 79.860, 174.420],
  ["M9", 80.900, 167.000],
  ["M9", 80.900, 174.420],
  ["M9", 81.940, 167.000],
  ["M9", 81.940, 174.420],
  ["M9", 82.980, 167.000],
  ["M9", 82.980, 174.420],
  ["M9", 117.300, 17.000],
  ["M9", 117.300, 25.000],
  ["M9", 117.300, 33.000],
  ["M9", 118.340, 17.000],
  ["M9", 118.340, 25.000],
  ["M9", 118.340, 33.000],
  ["M9", 119.380, 17.000],
  ["M9", 119.380, 25.000],
  ["M9", 119.380, 33.000],
  ["M9", 120.420, 17.000],
  ["M9", 120.420, 25.000],
  ["M9", 120.420, 33.000],
  ["M9", 121.460, 17.000],
  ["M9", 121.460, 25.000],
  ["M9", 121.460, 33.000],
  ["M9", 122.500, 17.000],
  ["M9", 122.500, 25.000],
  ["M9", 122.500, 33.000],
  ["M9", 123.540, 17.000],
  ["M9", 123.540, 25.000],
  ["M9", 123.540, 33.000],
  ["M9", 124.580, 17.000],
  ["M9", 124.580, 25.000],
  ["M9", 124.580, 33.000],
  ["M9", 125.620, 17.000],
  ["M9", 125.620, 25.000],
  ["M9", 125.620, 33.000],
  ["M9", 126.660, 17.000],
  ["M9", 126.660, 25.000],
  ["M9", 126.660, 33.000],
  ["M9", 127.700, 17.000],
  ["M9", 127.700, 25.000],
  ["M9", 127.700, 33.000],
  ["M9", 128.740, 17.000],
  ["M9", 128.740, 25.000],
  ["M9", 128.740, 33.000],
  ["M9", 129.780, 17.000],
  ["M9", 129.780, 25.000],
  ["M9", 129.780, 33.000],
  ["M9", 130.820, 17.000],
  ["M9", 130.820, 25.000],
  ["M9", 130.820, 33.000],
  ["M9", 131.860, 17.000],
  ["M9", 131.860, 25.000],
  ["M9", 131.860, 33.000],
  ["M9", 132.900, 17.000],
  ["M9", 132.900, 25.000],
  ["M9", 132.900, 33.000],
  ["M9", 117.300, 117.000],
  ["M9", 117.300, 125.000],
  ["M9", 117.300, 133.000],
  ["M9", 118.340, 117.000],
  ["M9", 118.340, 125.000],
  ["M9", 118.340, 133.000],
  ["M9", 119.380, 117.000],
  ["M9", 119.380, 125.000],
  ["M9", 119.380, 133.000],
  ["M9", 120.420, 117.000],
  ["M9", 120.420, 125.000],
  ["M9", 120.420, 133.000],
  ["M9", 121.460, 117.000],
  ["M9", 121.460, 125.000],
  ["M9", 121.460, 133.000],
  ["M9", 122.500, 117.000],
  ["M9", 122.500, 125.000],
  ["M9", 122.500, 133.000],
  ["M9", 123.540, 117.000],
  ["M9", 123.540, 125.000],
  ["M9", 123.540, 133.000],
  ["M9", 124.580, 117.000],
  ["M9", 124.580, 125.000],
  ["M9", 124.580, 133.000],
  ["M9", 125.620, 117.000],
  ["M9", 125.620, 125.000],
  ["M9", 125.620, 133.000],
  ["M9", 126.660, 117.000],
  ["M9", 126.660, 125.000],
  ["M9", 126.660, 133.000],
  ["M9", 127.700, 117.000],
  ["M9", 127.700, 125.000],
  ["M9", 127.700, 133.000],
  ["M9", 128.740, 117.000],
  ["M9", 128.740, 125.000],
  ["M9", 128.740, 133.000],
  ["M9", 129.780, 117.000],
  ["M9", 129.780, 125.000],
  ["M9", 129.780, 133.000],
  ["M9", 130.820, 117.000],
  ["M9", 130.820, 125.000],
  ["M9", 130.820, 133.000],
  ["M9", 131.860, 117.000],
  ["M9", 131.860, 125.000],
  ["M9", 131.860, 133.000],
  ["M9", 132.900, 117.000],
  ["M9", 132.900, 125.000],
  ["M9", 132.900, 133.000],
  ["M9", 167.220, 67.000],
  ["M9", 167.220, 75.000],
  ["M9", 167.220, 83.000],
  ["M9", 168.260, 67.000],
  ["M9", 168.260, 75.000],
  ["M9", 168.260, 83.000],
  ["M9", 169.300, 67.000],
  ["M9", 169.300, 75.000],
  ["M9", 169.300, 83.000],
  ["M9", 170.340, 67.000],
  ["M9", 170.340, 75.000],
  ["M9", 170.340, 83.000],
  ["M9", 171.380, 67.000],
  ["M9", 171.380, 75.000],
  ["M9", 171.380, 83.000],
  ["M9", 172.420, 67.000],
  ["M9", 172.420, 75.000],
  ["M9", 172.420, 83.000],
  ["M9", 173.460, 67.000],
  ["M9", 173.460, 75.000],
  ["M9", 173.460, 83.000],
  ["M9", 174.500, 67.000],
  ["M9", 174.500, 75.000],
  ["M9", 174.500, 83.000],
  ["M9", 175.540, 67.000],
  ["M9", 175.540, 75.000],
  ["M9", 175.540, 83.000],
  ["M9", 176.580, 67.000],
  ["M9", 176.580, 75.000],
  ["M9", 176.580, 83.000],
  ["M9", 177.620, 67.000],
  ["M9", 177.620, 75.000],
  ["M9", 177.620, 83.000],
  ["M9", 178.660, 67.000],
  ["M9", 178.660, 75.000],
  ["M9", 178.660, 83.000],
  ["M9", 179.700, 67.000],
  ["M9", 179.700, 75.000],
  ["M9", 179.700, 83.000],
  ["M9", 180.740, 67.000],
  ["M9", 180.740, 75.000],
  ["M9", 180.740, 83.000],
  ["M9", 181.780, 67.000],
  ["M9", 181.780, 75.000],
  ["M9", 181.780, 83.000],
  ["M9", 182.820, 67.000],
  ["M9", 182.820, 75.000],
  ["M9", 182.820, 83.000],
  ["M9", 167.220, 167.000],
  ["M9", 167.220, 174.420],
  ["M9", 168.260, 167.000],
  ["M9", 168.260, 174.420],
  ["M9", 169.300, 167.000],
  ["M9", 169.300, 174.420],
  ["M9", 170.340, 167.000],
  ["M9", 170.340, 174.420],
  ["M9", 171.380, 167.000],
  ["M9", 171.380, 174.420],
  ["M9", 172.420, 167.000],
  ["M9", 172.420, 174.420],
  ["M9", 173.460, 167.000],
  ["M9", 173.460, 174.420],
  ["M9", 174.500, 167.000],
  ["M9", 174.500, 174.420],
  ["M9", 175.540, 167.000],
  ["M9", 175.540, 174.420],
  ["M9", 176.580, 167.000],
  ["M9", 176.580, 174.420],
  ["M9", 177.620, 167.000],
  ["M9", 177.620, 174.420],
  ["M9", 178.660, 167.000],
  ["M9", 178.660, 174.420],
  ["M9", 179.700, 167.000],
  ["M9", 179.700, 174.420],
  ["M9", 180.740, 167.000],
  ["M9", 180.740, 174.420],
  ["M9", 181.780, 167.000],
  ["M9", 181.780, 174.420],
  ["M9", 182.820, 167.000],
  ["M9", 182.820, 174.420],
  ["M9", 217.140, 17.000],
  ["M9", 217.140, 25.000],
  ["M9", 217.140, 33.000],
  ["M9", 218.180, 17.000],
  ["M9", 218.180, 25.000],
  ["M9", 218.180, 33.000],
  ["M9", 219.220, 17.000],
  ["M9", 219.220, 25.000],
  ["M9", 219.220, 33.000],
  ["M9", 220.260, 17.000],
  ["M9", 220.260, 25.000],
  ["M9", 220.260, 33.000],
  ["M9", 221.300, 17.000],
  ["M9", 221.300, 25.000],
  ["M9", 221.300, 33.000],
  ["M9", 222.340, 17.000],
  ["M9", 222.340, 25.000],
  ["M9", 222.340, 33.000],
  ["M9", 223.380, 17.000],
  ["M9", 223.380, 25.000],
  ["M9", 223.380, 33.000],
  ["M9", 224.420, 17.000],
  ["M9", 224.420, 25.000],
  ["M9", 224.420, 33.000],
  ["M9", 225.460, 17.000],
  ["M9", 225.460, 25.000],
  ["M9", 225.460, 33.000],
  ["M9", 226.500, 17.000],
  ["M9", 226.500, 25.000],
  ["M9", 226.500, 33.000],
  ["M9", 227.540, 17.000],
  ["M9", 227.540, 25.000],
  ["M9", 227.540, 33.000],
  ["M9", 228.580, 17.000],
  ["M9", 228.580, 25.000],
  ["M9", 228.580, 33.000],
  ["M9", 229.620, 17.000],
  ["M9", 229.620, 25.000],
  ["M9", 229.620, 33.000],
  ["M9", 230.660, 17.000],
  ["M9", 230.660, 25.000],
  ["M9", 230.660, 33.000],
  ["M9", 231.700, 17.000],
  ["M9", 231.700, 25.000],
  ["M9", 231.700, 33.000],
  ["M9", 232.740, 17.000],
  ["M9", 232.740, 25.000],
  ["M9", 232.740, 33.000],
  ["M9", 217.140, 117.000],
  ["M9", 217.140, 125.000],
  ["M9", 217.140, 133.000],
  ["M9", 218.180, 117.000],
  ["M9", 218.180, 125.000],
  ["M9", 218.180, 133.000],
  ["M9", 219.220, 117.000],
  ["M9", 219.220, 125.000],
  ["M9", 219.220, 133.000],
  ["M9", 220.260, 117.000],
  ["M9", 220.260, 125.000],
  ["M9", 220.260, 133.000],
  ["M9", 221.300, 117.000],
  ["M9", 221.300, 125.000],
  ["M9", 221.300, 133.000],
  ["M9", 222.340, 117.000],
  ["M9", 222.340, 125.000],
  ["M9", 222.340, 133.000],
  ["M9", 223.380, 117.000],
  ["M9", 223.380, 125.000],
  ["M9", 223.380, 133.000],
  ["M9", 224.420, 117.000],
  ["M9", 224.420, 125.000],
  ["M9", 224.420, 133.000],
  ["M9", 225.460, 117.000],
  ["M9", 225.460, 125.000],
  ["M9", 225.460, 133.000],
  ["M9", 226.500, 117.000],
  ["M9", 226.500, 125.000],
  ["M9", 226.500, 133.000],
  ["M9", 227.540, 117.000],
  ["M9", 227.540, 125.000],
  ["M9", 227.540, 133.000],
  ["M9", 228.580, 117.000],
  ["M9", 228.580, 125.000],
  ["M9", 228.580, 133.000],
  ["M9", 229.620, 117.000],
  ["M9", 229.620, 125.000],
  ["M9", 229.620, 133.000],
  ["M9", 230.660, 117.000],
  ["M9", 230.660, 125.000],
  ["M9", 230.660, 133.000],
  ["M9", 231.700, 117.000],
  ["M9", 231.700, 125.000],
  ["M9", 231.700, 133.000],
  ["M9", 232.740, 117.000],
  ["M9", 232.740, 125.000],
  ["M9", 232.740, 133.000],
  ["M9", 267.060, 67.000],
  ["M9", 267.060, 75.000],
  ["M9", 267.060, 83.000],
  ["M9", 268.100, 67.000],
  ["M9", 268.100, 75.000],
  ["M9", 268.100, 83.000],
  ["M9", 269.140, 67.000],
  ["M9", 269.140, 75.000],
  ["M9", 269.140, 83.000],
  ["M9", 270.180, 67.000],
  ["M9", 270.180, 75.000],
  ["M9", 270.180, 83.000],
  ["M9", 271.220, 67.000],
  ["M9", 271.220, 75.000],
  ["M9", 271.220, 83.000],
  ["M9", 272.260, 67.000],
  ["M9", 272.260, 75.000],
  ["M9", 272.260, 83.000],
  ["M9", 273.300, 67.000],
  ["M9", 273.300, 75.000],
  ["M9", 273.300, 83.000],
  ["M9", 274.340, 67.000],
  ["M9", 274.340, 75.000],
  ["M9", 274.340, 83.000],
  ["M9", 275.380, 67.000],
  ["M9", 275.380, 75.000],
  ["M9", 275.380, 83.000],
  ["M9", 276.420, 67.000],
  ["M9", 276.420, 75.000],
  ["M9", 276.420, 83.000],
  ["M9", 277.460, 67.000],
  ["M9", 277.460, 75.000],
  ["M9", 277.460, 83.000],
  ["M9", 267.060, 167.000],
  ["M9", 267.060, 174.420],
  ["M9", 268.100, 167.000],
  ["M9", 268.100, 174.420],
  ["M9", 269.140, 167.000],
  ["M9", 269.140, 174.420],
  ["M9", 270.180, 167.000],
  ["M9", 270.180, 174.420],
  ["M9", 271.220, 167.000],
  ["M9", 271.220, 174.420],
  ["M9", 272.260, 167.000],
  ["M9", 272.260, 174.420],
  ["M9", 273.300, 167.000],
  ["M9", 273.300, 174.420],
  ["M9", 274.340, 167.000],
  ["M9", 274.340, 174.420],
  ["M9", 275.380, 167.000],
  ["M9", 275.380, 174.420],
  ["M9", 276.420, 167.000],
  ["M9", 276.420, 174.420],
  ["M9", 277.460, 167.000],
  ["M9", 277.460, 174.420],
]
sources.VSS = [
  ["M9", 17.980, 67.000],
  ["M9", 17.980, 75.000],
  ["M9", 17.980, 83.000],
  ["M9", 19.020, 67.000],
  ["M9", 19.020, 75.000],
  ["M9", 19.020, 83.000],
  ["M9", 20.060, 67.000],
  ["M9", 20.060, 75.000],
  ["M9", 20.060, 83.000],
  ["M9", 21.100, 67.000],
  ["M9", 21.100, 75.000],
  ["M9", 21.100, 83.000],
  ["M9", 22.140, 67.000],
  ["M9", 22.140, 75.000],
  ["M9", 22.140, 83.000],
  ["M9", 23.180, 67.000],
  ["M9", 23.180, 75.000],
  ["M9", 23.180, 83.000],
  ["M9", 24.220, 67.000],
  ["M9", 24.220, 75.000],
  ["M9", 24.220, 83.000],
  ["M9", 25.260, 67.000],
  ["M9", 25.260, 75.000],
  ["M9", 25.260, 83.000],
  ["M9", 26.300, 67.000],
  ["M9", 26.300, 75.000],
  ["M9", 26.300, 83.000],
  ["M9", 27.340, 67.000],
  ["M9", 27.340, 75.000],
  ["M9", 27.340, 83.000],
  ["M9", 28.380, 67.000],
  ["M9", 28.380, 75.000],
  ["M9", 28.380, 83.000],
  ["M9", 29.420, 67.000],
  ["M9", 29.420, 75.000],
  ["M9", 29.420, 83.000],
  ["M9", 30.460, 67.000],
  ["M9", 30.460, 75.000],
  ["M9", 30.460, 83.000],
  ["M9", 31.500, 67.000],
  ["M9", 31.500, 75.000],
  ["M9", 31.500, 83.000],
  ["M9", 32.540, 67.000],
  ["M9", 32.540, 75.000],
  ["M9", 32.540, 83.000],
  ["M9", 17.980, 167.000],
  ["M9", 17.980, 174.420],
  ["M9", 19.020, 167.000],
  ["M9", 19.020, 174.420],
  ["M9", 20.060, 167.000],
  ["M9", 20.060, 174.420],
  ["M9", 21.100, 167.000],
  ["M9", 21.100, 174.420],
  ["M9", 22.140, 167.000],
  ["M9", 22.140, 174.420],
  ["M9", 23.180, 167.000],
  ["M9", 23.180, 174.420],
  ["M9", 24.220, 167.000],
  ["M9", 24.220, 174.420],
  ["M9", 25.260, 167.000],
  ["M9", 25.260, 174.420],
  ["M9", 26.300, 167.000],
  ["M9", 26.300, 174.420],
  ["M9", 27.340, 167.000],
  ["M9", 27.340, 174.420],
  ["M9", 28.380, 167.000],
  ["M9", 28.380, 174.420],
  ["M9", 29.420, 167.000],
  ["M9", 29.420, 174.420],
  ["M9", 30.460, 167.000],
  ["M9", 30.460, 174.420],
  ["M9", 31.500, 167.000],
  ["M9", 31.500, 174.420],
  ["M9", 32.540, 167.000],
  ["M9", 32.540, 174.420],
  ["M9", 67.900, 17.000],
  ["M9", 67.900, 25.000],
  ["M9", 67.900, 33.000],
  ["M9", 68.940, 17.000],
  ["M9", 68.940, 25.000],
  ["M9", 68.940, 33.000],
  ["M9", 69.980, 17.000],
  ["M9", 69.980, 25.000],
  ["M9", 69.980, 33.000],
  ["M9", 71.020, 17.000],
  ["M9", 71.020, 25.000],
  ["M9", 71.020, 33.000],
  ["M9", 72.060, 17.000],
  ["M9", 72.060, 25.000],
  ["M9", 72.060, 33.000],
  ["M9", 73.100, 17.000],
  ["M9", 73.100, 25.000],
  ["M9", 73.100, 33.000],
  ["M9", 74.140, 17.000],
  ["M9", 74.140, 25.000],
  ["M9", 74.140, 33.000],
  ["M9", 75.180, 17.000],
  ["M9", 75.180, 25.000],
  ["M9", 75.180, 33.000],
  ["M9", 76.220, 17.000],
  ["M9", 76.220, 25.000],
  ["M9", 76.220, 33.000],
  ["M9", 77.260, 17.000],
  ["M9", 77.260, 25.000],
  ["M9", 77.260, 33.000],
  ["M9", 78.300, 17.000],
  ["M9", 78.300, 25.000],
  ["M9", 78.300, 33.000],
  ["M9", 79.340, 17.000],
  ["M9", 79.340, 25.000],
  ["M9", 79.340, 33.000],
  ["M9", 80.380, 17.000],
  ["M9", 80.380, 25.000],
  ["M9", 80.380, 33.000],
  ["M9", 81.420, 17.000],
  ["M9", 81.420, 25.000],
  ["M9", 81.420, 33.000],
  ["M9", 82.460, 17.000],
  ["M9", 82.460, 25.000],
  ["M9", 82.460, 33.000],
  ["M9", 67.900, 117.000],
  ["M9", 67.900, 125.000],
  ["M9", 67.900, 133.000],
  ["M9", 68.940, 117.000],
  ["M9", 68.940, 125.000],
  ["M9", 68.940, 133.000],
  ["M9", 69.980, 117.000],
  ["M9", 69.980, 125.000],
  ["M9", 69.980, 133.000],
  ["M9", 71.020, 117.000],
  ["M9", 71.020, 125.000],
  ["M9", 71.020, 133.000],
  ["M9", 72.060, 117.000],
  ["M9", 72.060, 125.000],
  ["M9", 72.060, 133.000],
  ["M9", 73.100, 117.000],
  ["M9", 73.100, 125.000],
  ["M9", 73.100, 133.000],
  ["M9", 74.140, 117.000],
  ["M9", 74.140, 125.000],
  ["M9", 74.140, 133.000],
  ["M9", 75.180, 117.000],
  ["M9", 75.180, 125.000],
  ["M9", 75.180, 133.000],
  ["M9", 76.220, 117.000],
  ["M9", 76.220, 125.000],
  ["M9", 76.220, 133.000],
  ["M9", 77.260, 117.000],
  ["M9", 77.260, 125.000],
  ["M9", 77.260, 133.000],
  ["M9", 78.300, 117.000],
  ["M9", 78.300, 125.000],
  ["M9", 78.300, 133.000],
  ["M9", 79.340, 117.000],
  ["M9", 79.340, 125.000],
  ["M9", 79.340, 133.000],
  ["M9", 80.380, 117.000],
  ["M9", 80.380, 125.000],
  ["M9", 80.380, 133.000],
  ["M9", 81.420, 117.000],
  ["M9", 81.420, 125.000],
  ["M9", 81.420, 133.000],
  ["M9", 82.460, 117.000],
  ["M9", 82.460, 125.000],
  ["M9", 82.460, 133.000],
  ["M9", 117.820, 67.000],
  ["M9", 117.820, 75.000],
  ["M9", 117.820, 83.000],
  ["M9", 118.860, 67.000],
  ["M9", 118.860, 75.000],
  ["M9", 118.860, 83.000],
  ["M9", 119.900, 67.000],
  ["M9", 119.900, 75.000],
  ["M9", 119.900, 83.000],
  ["M9", 120.940, 67.000],
  ["M9", 120.940, 75.000],
  ["M9", 120.940, 83.000],
  ["M9", 121.980, 67.000],
  ["M9", 121.980, 75.000],
  ["M9", 121.980, 83.000],
  ["M9", 123.020, 67.000],
  ["M9", 123.020, 75.000],
  ["M9", 123.020, 83.000],
  ["M9", 124.060, 67.000],
  ["M9", 124.060, 75.000],
  ["M9", 124.060, 83.000],
  ["M9", 125.100, 67.000],
  ["M9", 125.100, 75.000],
  ["M9", 125.100, 83.000],
  ["M9", 126.140, 67.000],
  ["M9", 126.140, 75.000],
  ["M9", 126.140, 83.000],
  ["M9", 127.180, 67.000],
  ["M9", 127.180, 75.000],
  ["M9", 127.180, 83.000],
  ["M9", 128.220, 67.000],
  ["M9", 128.220, 75.000],
  ["M9", 128.220, 83.000],
  ["M9", 129.260, 67.000],
  ["M9", 129.260, 75.000],
  ["M9", 129.260, 83.000],
  ["M9", 130.300, 67.000],
  ["M9", 130.300, 75.000],
  ["M9", 130.300, 83.000],
  ["M9", 131.340, 67.000],
  ["M9", 131.340, 75.000],
  ["M9", 131.340, 83.000],
  ["M9", 132.380, 67.000],
  ["M9", 132.380, 75.000],
  ["M9", 132.380, 83.000],
  ["M9", 117.820, 167.000],
  ["M9", 117.820, 174.420],
  ["M9", 118.860, 167.000],
  ["M9", 118.860, 174.420],
  ["M9", 119.900, 167.000],
  ["M9", 119.900, 174.420],
  ["M9", 120.940, 167.000],
  ["M9", 120.940, 174.420],
  ["M9", 121.980, 167.000],
  ["M9", 121.980, 174.420],
  ["M9", 123.020, 167.000],
  ["M9", 123.020, 174.420],
  ["M9", 124.060, 167.000],
  ["M9", 124.060, 174.420],
  ["M9", 125.100, 167.000],
  ["M9", 125.100, 174.420],
  ["M9", 126.140, 167.000],
  ["M9", 126.140, 174.420],
  ["M9", 127.180, 167.000],
  ["M9", 127.180, 174.420],
  ["M9", 128.220, 167.000],
  ["M9", 128.220, 174.420],
  ["M9", 129.260, 167.000],
  ["M9", 129.260, 174.420],
  ["M9", 130.300, 167.000],
  ["M9", 130.300, 174.420],
  ["M9", 131.340, 167.000],
  ["M9", 131.340, 174.420],
  ["M9", 132.380, 167.000],
  ["M9", 132.380, 174.420],
  ["M9", 167.740, 17.000],
  ["M9", 167.740, 25.000],
  ["M9", 167.740, 33.000],
  ["M9", 168.780, 17.000],
  ["M9", 168.780, 25.000],
  ["M9", 168.780, 33.000],
  ["M9", 169.820, 17.000],
  ["M9", 169.820, 25.000],
  ["M9", 169.820, 33.000],
  ["M9", 170.860, 17.000],
  ["M9", 170.860, 25.000],
  ["M9", 170.860, 33.000],
  ["M9", 171.900, 17.000],
  ["M9", 171.900, 25.000],
  ["M9", 171.900, 33.000],
  ["M9", 172.940, 17.000],
  ["M9", 172.940, 25.000],
  ["M9", 172.940, 33.000],
  ["M9", 173.980, 17.000],
  ["M9", 173.980, 25.000],
  ["M9", 173.980, 33.000],
  ["M9", 175.020, 17.000],
  ["M9", 175.020, 25.000],
  ["M9", 175.020, 33.000],
  ["M9", 176.060, 17.000],
  ["M9", 176.060, 25.000],
  ["M9", 176.060, 33.000],
  ["M9", 177.100, 17.000],
  ["M9", 177.100, 25.000],
  ["M9", 177.100, 33.000],
  ["M9", 178.140, 17.000],
  ["M9", 178.140, 25.000],
  ["M9", 178.140, 33.000],
  ["M9", 179.180, 17.000],
  ["M9", 179.180, 25.000],
  ["M9", 179.180, 33.000],
  ["M9", 180.220, 17.000],
  ["M9", 180.220, 25.000],
  ["M9", 180.220, 33.000],
  ["M9", 181.260, 17.000],
  ["M9", 181.260, 25.000],
  ["M9", 181.260, 33.000],
  ["M9", 182.300, 17.000],
  ["M9", 182.300, 25.000],
  ["M9", 182.300, 33.000],
  ["M9", 167.740, 117.000],
  ["M9", 167.740, 125.000],
  ["M9", 167.740, 133.000],
  ["M9", 168.780, 117.000],
  ["M9", 168.780, 125.000],
  ["M9", 168.780, 133.000],
  ["M9", 169.820, 117.000],
  ["M9", 169.820, 125.000],
  ["M9", 169.820, 133.000],
  ["M9", 170.860, 117.000],
  ["M9", 170.860, 125.000],
  ["M9", 170.860, 133.000],
  ["M9", 171.900, 117.000],
  ["M9", 171.900, 125.000],
  ["M9", 171.900, 133.000],
  ["M9", 172.940, 117.000],
  ["M9", 172.940, 125.000],
  ["M9", 172.940, 133.000],
  ["M9", 173.980, 117.000],
  ["M9", 173.980, 125.000],
  ["M9", 173.980, 133.000],
  ["M9", 175.020, 117.000],
  ["M9", 175.020, 125.000],
  ["M9", 175.020, 133.000],
  ["M9", 176.060, 117.000],
  ["M9", 176.060, 125.000],
  ["M9", 176.060, 133.000],
  ["M9", 177.100, 117.000],
  ["M9", 177.100, 125.000],
  ["M9", 177.100, 133.000],
  ["M9", 178.140, 117.000],
  ["M9", 178.140, 125.000],
  ["M9", 178.140, 133.000],
  ["M9", 179.180, 117.000],
  ["M9", 179.180, 125.000],
  ["M9", 179.180, 133.000],
  ["M9", 180.220, 117.000],
  ["M9", 180.220, 125.000],
  ["M9", 180.220, 133.000],
  ["M9", 181.260, 117.000],
  ["M9", 181.260, 125.000],
  ["M9", 181.260, 133.000],
  ["M9", 182.300, 117.000],
  ["M9", 182.300, 125.000],
  ["M9", 182.300, 133.000],
  ["M9", 217.660, 67.000],
  ["M9", 217.660, 75.000],
  ["M9", 217.660, 83.000],
  ["M9", 218.700, 67.000],
  ["M9", 218.700, 75.000],
  ["M9", 218.700, 83.000],
  ["M9", 219.740, 67.000],
  ["M9", 219.740, 75.000],
  ["M9", 219.740, 83.000],
  ["M9", 220.780, 67.000],
  ["M9", 220.780, 75.000],
  ["M9", 220.780, 83.000],
  ["M9", 221.820, 67.000],
  ["M9", 221.820, 75.000],
  ["M9", 221.820, 83.000],
  ["M9", 222.860, 67.000],
  ["M9", 222.860, 75.000],
  ["M9", 222.860, 83.000],
  ["M9", 223.900, 67.000],
  ["M9", 223.900, 75.000],
  ["M9", 223.900, 83.000],
  ["M9", 224.940, 67.000],
  ["M9", 224.940, 75.000],
  ["M9", 224.940, 83.000],
  ["M9", 225.980, 67.000],
  ["M9", 225.980, 75.000],
  ["M9", 225.980, 83.000],
  ["M9", 227.020, 67.000],
  ["M9", 227.020, 75.000],
  ["M9", 227.020, 83.000],
  ["M9", 228.060, 67.000],
  ["M9", 228.060, 75.000],
  ["M9", 228.060, 83.000],
  ["M9", 229.100, 67.000],
  ["M9", 229.100, 75.000],
  ["M9", 229.100, 83.000],
  ["M9", 230.140, 67.000],
  ["M9", 230.140, 75.000],
  ["M9", 230.140, 83.000],
  ["M9", 231.180, 67.000],
  ["M9", 231.180, 75.000],
  ["M9", 231.180, 83.000],
  ["M9", 232.220, 67.000],
  ["M9", 232.220, 75.000],
  ["M9", 232.220, 83.000],
  ["M9", 217.660, 167.000],
  ["M9", 217.660, 174.420],
  ["M9", 218.700, 167.000],
  ["M9", 218.700, 174.420],
  ["M9", 219.740, 167.000],
  ["M9", 219.740, 174.420],
  ["M9", 220.780, 167.000],
  ["M9", 220.780, 174.420],
  ["M9", 221.820, 167.000],
  ["M9", 221.820, 174.420],
  ["M9", 222.860, 167.000],
  ["M9", 222.860, 174.420],
  ["M9", 223.900, 167.000],
  ["M9", 223.900, 174.420],
  ["M9", 224.940, 167.000],
  ["M9", 224.940, 174.420],
  ["M9", 225.980, 167.000],
  ["M9", 225.980, 174.420],
  ["M9", 227.020, 167.000],
  ["M9", 227.020, 174.420],
  ["M9", 228.060, 167.000],
  ["M9", 228.060, 174.420],
  ["M9", 229.100, 167.000],
  ["M9", 229.100, 174.420],
  ["M9", 230.140, 167.000],
  ["M9", 230.140, 174.420],
  ["M9", 231.180, 167.000],
  ["M9", 231.180, 174.420],
  ["M9", 232.220, 167.000],
  ["M9", 232.220, 174.420],
  ["M9", 267.580, 17.000],
  ["M9", 267.580, 25.000],
  ["M9", 267.580, 33.000],
  ["M9", 268.620, 17.000],
  ["M9", 268.620, 25.000],
  ["M9", 268.620, 33.000],
  ["M9", 269.660, 17.000],
  ["M9", 269.660, 25.000],
  ["M9", 269.660, 33.000],
  ["M9", 270.700, 17.000],
  ["M9", 270.700, 25.000],
  ["M9", 270.700, 33.000],
  ["M9", 271.740, 17.000],
  ["M9", 271.740, 25.000],
  ["M9", 271.740, 33.000],
  ["M9", 272.780, 17.000],
  ["M9", 272.780, 25.000],
  ["M9", 272.780, 33.000],
  ["M9", 273.820, 17.000],
  ["M9", 273.820, 25.000],
  ["M9", 273.820, 33.000],
  ["M9", 274.860, 17.000],
  ["M9", 274.860, 25.000],
  ["M9", 274.860, 33.000],
  ["M9", 275.900, 17.000],
  ["M9", 275.900, 25.000],
  ["M9", 275.900, 33.000],
  ["M9", 276.940, 17.000],
  ["M9", 276.940, 25.000],
  ["M9", 276.940, 33.000],
  ["M9", 277.980, 17.000],
  ["M9", 277.980, 25.000],
  ["M9", 277.980, 33.000],
  ["M9", 267.580, 117.000],
  ["M9", 267.580, 125.000],
  ["M9", 267.580, 133.000],
  ["M9", 268.620, 117.000],
  ["M9", 268.620, 125.000],
  ["M9", 268.620, 133.000],
  ["M9", 269.660, 117.000],
  ["M9", 269.660, 125.000],
  ["M9", 269.660, 133.000],
  ["M9", 270.700, 117.000],
  ["M9", 270.700, 125.000],
  ["M9", 270.700, 133.000],
  ["M9", 271.740, 117.000],
  ["M9", 271.740, 125.000],
  ["M9", 271.740, 133.000],
  ["M9", 272.780, 117.000],
  ["M9", 272.780, 125.000],
  ["M9", 272.780, 133.000],
  ["M9", 273.820, 117.000],
  ["M9", 273.820, 125.000],
  ["M9", 273.820, 133.000],
  ["M9", 274.860, 117.000],
  ["M9", 274.860, 125.000],
  ["M9", 274.860, 133.000],
  ["M9", 275.900, 117.000],
  ["M9", 275.900, 125.000],
  ["M9", 275.900, 133.000],
  ["M9", 276.940, 117.000],
  ["M9", 276.940, 125.000],
  ["M9", 276.940, 133.000],
  ["M9", 277.980, 117.000],
  ["M9", 277.980, 125.000],
  ["M9", 277.980, 133.000],
]
