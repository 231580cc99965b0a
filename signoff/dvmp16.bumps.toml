# written by flow/bumps.py from the routed DEF
[power]
sources.VDD = [
  ["M9", 22.060, 19.000], ["M9", 22.060, 22.000], ["M9", 22.060, 25.000], ["M9", 22.060, 28.000], ["M9", 22.060, 31.000],
  ["M9", 27.460, 19.000], ["M9", 27.460, 22.000], ["M9", 27.460, 25.000], ["M9", 27.460, 28.000], ["M9", 27.460, 31.000],
  ["M9", 32.860, 19.000], ["M9", 32.860, 22.000], ["M9", 32.860, 25.000], ["M9", 32.860, 28.000], ["M9", 32.860, 31.000],
  ["M9", 22.060, 69.000], ["M9", 22.060, 72.000], ["M9", 22.060, 75.000], ["M9", 22.060, 78.000], ["M9", 22.060, 81.000],
  ["M9", 27.460, 69.000], ["M9", 27.460, 72.000], ["M9", 27.460, 75.000], ["M9", 27.460, 78.000], ["M9", 27.460, 81.000],
  ["M9", 32.860, 69.000], ["M9", 32.860, 72.000], ["M9", 32.860, 75.000], ["M9", 32.860, 78.000], ["M9", 32.860, 81.000],
  ["M9", 22.060, 119.000], ["M9", 22.060, 122.000], ["M9", 22.060, 125.000], ["M9", 22.060, 128.000], ["M9", 22.060, 131.000],
  ["M9", 27.460, 119.000], ["M9", 27.460, 122.000], ["M9", 27.460, 125.000], ["M9", 27.460, 128.000], ["M9", 27.460, 131.000],
  ["M9", 32.860, 119.000], ["M9", 32.860, 122.000], ["M9", 32.860, 125.000], ["M9", 32.860, 128.000], ["M9", 32.860, 131.000],
  ["M9", 70.660, 19.000], ["M9", 70.660, 22.000], ["M9", 70.660, 25.000], ["M9", 70.660, 28.000], ["M9", 70.660, 31.000],
  ["M9", 76.060, 19.000], ["M9", 76.060, 22.000], ["M9", 76.060, 25.000], ["M9", 76.060, 28.000], ["M9", 76.060, 31.000],
  ["M9", 81.460, 19.000], ["M9", 81.460, 22.000], ["M9", 81.460, 25.000], ["M9", 81.460, 28.000], ["M9", 81.460, 31.000],
  ["M9", 70.660, 69.000], ["M9", 70.660, 72.000], ["M9", 70.660, 75.000], ["M9", 70.660, 78.000], ["M9", 70.660, 81.000],
  ["M9", 76.060, 69.000], ["M9", 76.060, 72.000], ["M9", 76.060, 75.000], ["M9", 76.060, 78.000], ["M9", 76.060, 81.000],
  ["M9", 81.460, 69.000], ["M9", 81.460, 72.000], ["M9", 81.460, 75.000], ["M9", 81.460, 78.000], ["M9", 81.460, 81.000],
  ["M9", 70.660, 119.000], ["M9", 70.660, 122.000], ["M9", 70.660, 125.000], ["M9", 70.660, 128.000], ["M9", 70.660, 131.000],
  ["M9", 76.060, 119.000], ["M9", 76.060, 122.000], ["M9", 76.060, 125.000], ["M9", 76.060, 128.000], ["M9", 76.060, 131.000],
  ["M9", 81.460, 119.000], ["M9", 81.460, 122.000], ["M9", 81.460, 125.000], ["M9", 81.460, 128.000], ["M9", 81.460, 131.000],
  ["M9", 119.260, 19.000], ["M9", 119.260, 22.000], ["M9", 119.260, 25.000], ["M9", 119.260, 28.000], ["M9", 119.260, 31.000],
  ["M9", 124.660, 19.000], ["M9", 124.660, 22.000], ["M9", 124.660, 25.000], ["M9", 124.660, 28.000], ["M9", 124.660, 31.000],
  ["M9", 130.060, 19.000], ["M9", 130.060, 22.000], ["M9", 130.060, 25.000], ["M9", 130.060, 28.000], ["M9", 130.060, 31.000],
  ["M9", 119.260, 69.000], ["M9", 119.260, 72.000], ["M9", 119.260, 75.000], ["M9", 119.260, 78.000], ["M9", 119.260, 81.000],
  ["M9", 124.660, 69.000], ["M9", 124.660, 72.000], ["M9", 124.660, 75.000], ["M9", 124.660, 78.000], ["M9", 124.660, 81.000],
  ["M9", 130.060, 69.000], ["M9", 130.060, 72.000], ["M9", 130.060, 75.000], ["M9", 130.060, 78.000], ["M9", 130.060, 81.000],
  ["M9", 119.260, 119.000], ["M9", 119.260, 122.000], ["M9", 119.260, 125.000], ["M9", 119.260, 128.000], ["M9", 119.260, 131.000],
  ["M9", 124.660, 119.000], ["M9", 124.660, 122.000], ["M9", 124.660, 125.000], ["M9", 124.660, 128.000], ["M9", 124.660, 131.000],
  ["M9", 130.060, 119.000], ["M9", 130.060, 122.000], ["M9", 130.060, 125.000], ["M9", 130.060, 128.000], ["M9", 130.060, 131.000],
  ["M9", 167.860, 19.000], ["M9", 167.860, 22.000], ["M9", 167.860, 25.000], ["M9", 167.860, 28.000], ["M9", 167.860, 31.000],
  ["M9", 173.260, 19.000], ["M9", 173.260, 22.000], ["M9", 173.260, 25.000], ["M9", 173.260, 28.000], ["M9", 173.260, 31.000],
  ["M9", 178.660, 19.000], ["M9", 178.660, 22.000], ["M9", 178.660, 25.000], ["M9", 178.660, 28.000], ["M9", 178.660, 31.000],
  ["M9", 167.860, 69.000], ["M9", 167.860, 72.000], ["M9", 167.860, 75.000], ["M9", 167.860, 78.000], ["M9", 167.860, 81.000],
  ["M9", 173.260, 69.000], ["M9", 173.260, 72.000], ["M9", 173.260, 75.000], ["M9", 173.260, 78.000], ["M9", 173.260, 81.000],
  ["M9", 178.660, 69.000], ["M9", 178.660, 72.000], ["M9", 178.660, 75.000], ["M9", 178.660, 78.000], ["M9", 178.660, 81.000],
  ["M9", 167.860, 119.000], ["M9", 167.860, 122.000], ["M9", 167.860, 125.000], ["M9", 167.860, 128.000], ["M9", 167.860, 131.000],
  ["M9", 173.260, 119.000], ["M9", 173.260, 122.000], ["M9", 173.260, 125.000], ["M9", 173.260, 128.000], ["M9", 173.260, 131.000],
  ["M9", 178.660, 119.000], ["M9", 178.660, 122.000], ["M9", 178.660, 125.000], ["M9", 178.660, 128.000], ["M9", 178.660, 131.000],
]
sources.VSS = [
  ["M9", 46.360, 19.000], ["M9", 46.360, 22.000], ["M9", 46.360, 25.000], ["M9", 46.360, 28.000], ["M9", 46.360, 31.000],
  ["M9", 51.760, 19.000], ["M9", 51.760, 22.000], ["M9", 51.760, 25.000], ["M9", 51.760, 28.000], ["M9", 51.760, 31.000],
  ["M9", 57.160, 19.000], ["M9", 57.160, 22.000], ["M9", 57.160, 25.000], ["M9", 57.160, 28.000], ["M9", 57.160, 31.000],
  ["M9", 46.360, 69.000], ["M9", 46.360, 72.000], ["M9", 46.360, 75.000], ["M9", 46.360, 78.000], ["M9", 46.360, 81.000],
  ["M9", 51.760, 69.000], ["M9", 51.760, 72.000], ["M9", 51.760, 75.000], ["M9", 51.760, 78.000], ["M9", 51.760, 81.000],
  ["M9", 57.160, 69.000], ["M9", 57.160, 72.000], ["M9", 57.160, 75.000], ["M9", 57.160, 78.000], ["M9", 57.160, 81.000],
  ["M9", 46.360, 119.000], ["M9", 46.360, 122.000], ["M9", 46.360, 125.000], ["M9", 46.360, 128.000], ["M9", 46.360, 131.000],
  ["M9", 51.760, 119.000], ["M9", 51.760, 122.000], ["M9", 51.760, 125.000], ["M9", 51.760, 128.000], ["M9", 51.760, 131.000],
  ["M9", 57.160, 119.000], ["M9", 57.160, 122.000], ["M9", 57.160, 125.000], ["M9", 57.160, 128.000], ["M9", 57.160, 131.000],
  ["M9", 94.960, 19.000], ["M9", 94.960, 22.000], ["M9", 94.960, 25.000], ["M9", 94.960, 28.000], ["M9", 94.960, 31.000],
  ["M9", 100.360, 19.000], ["M9", 100.360, 22.000], ["M9", 100.360, 25.000], ["M9", 100.360, 28.000], ["M9", 100.360, 31.000],
  ["M9", 105.760, 19.000], ["M9", 105.760, 22.000], ["M9", 105.760, 25.000], ["M9", 105.760, 28.000], ["M9", 105.760, 31.000],
  ["M9", 94.960, 69.000], ["M9", 94.960, 72.000], ["M9", 94.960, 75.000], ["M9", 94.960, 78.000], ["M9", 94.960, 81.000],
  ["M9", 100.360, 69.000], ["M9", 100.360, 72.000], ["M9", 100.360, 75.000], ["M9", 100.360, 78.000], ["M9", 100.360, 81.000],
  ["M9", 105.760, 69.000], ["M9", 105.760, 72.000], ["M9", 105.760, 75.000], ["M9", 105.760, 78.000], ["M9", 105.760, 81.000],
  ["M9", 94.960, 119.000], ["M9", 94.960, 122.000], ["M9", 94.960, 125.000], ["M9", 94.960, 128.000], ["M9", 94.960, 131.000],
  ["M9", 100.360, 119.000], ["M9", 100.360, 122.000], ["M9", 100.360, 125.000], ["M9", 100.360, 128.000], ["M9", 100.360, 131.000],
  ["M9", 105.760, 119.000], ["M9", 105.760, 122.000], ["M9", 105.760, 125.000], ["M9", 105.760, 128.000], ["M9", 105.760, 131.000],
  ["M9", 143.560, 19.000], ["M9", 143.560, 22.000], ["M9", 143.560, 25.000], ["M9", 143.560, 28.000], ["M9", 143.560, 31.000],
  ["M9", 148.960, 19.000], ["M9", 148.960, 22.000], ["M9", 148.960, 25.000], ["M9", 148.960, 28.000], ["M9", 148.960, 31.000],
  ["M9", 154.360, 19.000], ["M9", 154.360, 22.000], ["M9", 154.360, 25.000], ["M9", 154.360, 28.000], ["M9", 154.360, 31.000],
  ["M9", 143.560, 69.000], ["M9", 143.560, 72.000], ["M9", 143.560, 75.000], ["M9", 143.560, 78.000], ["M9", 143.560, 81.000],
  ["M9", 148.960, 69.000], ["M9", 148.960, 72.000], ["M9", 148.960, 75.000], ["M9", 148.960, 78.000], ["M9", 148.960, 81.000],
  ["M9", 154.360, 69.000], ["M9", 154.360, 72.000], ["M9", 154.360, 75.000], ["M9", 154.360, 78.000], ["M9", 154.360, 81.000],
  ["M9", 143.560, 119.000], ["M9", 143.560, 122.000], ["M9", 143.560, 125.000], ["M9", 143.560, 128.000], ["M9", 143.560, 131.000],
  ["M9", 148.960, 119.000], ["M9", 148.960, 122.000], ["M9", 148.960, 125.000], ["M9", 148.960, 128.000], ["M9", 148.960, 131.000],
  ["M9", 154.360, 119.000], ["M9", 154.360, 122.000], ["M9", 154.360, 125.000], ["M9", 154.360, 128.000], ["M9", 154.360, 131.000],
  ["M9", 192.160, 19.000], ["M9", 192.160, 22.000], ["M9", 192.160, 25.000], ["M9", 192.160, 28.000], ["M9", 192.160, 31.000],
  ["M9", 197.560, 19.000], ["M9", 197.560, 22.000], ["M9", 197.560, 25.000], ["M9", 197.560, 28.000], ["M9", 197.560, 31.000],
  ["M9", 202.960, 19.000], ["M9", 202.960, 22.000], ["M9", 202.960, 25.000], ["M9", 202.960, 28.000], ["M9", 202.960, 31.000],
  ["M9", 192.160, 69.000], ["M9", 192.160, 72.000], ["M9", 192.160, 75.000], ["M9", 192.160, 78.000], ["M9", 192.160, 81.000],
  ["M9", 197.560, 69.000], ["M9", 197.560, 72.000], ["M9", 197.560, 75.000], ["M9", 197.560, 78.000], ["M9", 197.560, 81.000],
  ["M9", 202.960, 69.000], ["M9", 202.960, 72.000], ["M9", 202.960, 75.000], ["M9", 202.960, 78.000], ["M9", 202.960, 81.000],
  ["M9", 192.160, 119.000], ["M9", 192.160, 122.000], ["M9", 192.160, 125.000], ["M9", 192.160, 128.000], ["M9", 192.160, 131.000],
  ["M9", 197.560, 119.000], ["M9", 197.560, 122.000], ["M9", 197.560, 125.000], ["M9", 197.560, 128.000], ["M9", 197.560, 131.000],
  ["M9", 202.960, 119.000], ["M9", 202.960, 122.000], ["M9", 202.960, 125.000], ["M9", 202.960, 128.000], ["M9", 202.960, 131.000],
]
