# written by flow/bumps.py from the routed DEF
[power]
sources.VDD = [
  ["M9", 27.360, 19.000], ["M9", 27.360, 22.000], ["M9", 27.360, 25.000], ["M9", 27.360, 28.000], ["M9", 27.360, 31.000],
  ["M9", 27.360, 69.000], ["M9", 27.360, 72.000], ["M9", 27.360, 75.000], ["M9", 27.360, 78.000], ["M9", 27.360, 81.000],
  ["M9", 27.360, 119.000], ["M9", 27.360, 122.000], ["M9", 27.360, 125.000], ["M9", 27.360, 128.000], ["M9", 27.360, 131.000],
  ["M9", 70.560, 19.000], ["M9", 70.560, 22.000], ["M9", 70.560, 25.000], ["M9", 70.560, 28.000], ["M9", 70.560, 31.000],
  ["M9", 81.360, 19.000], ["M9", 81.360, 22.000], ["M9", 81.360, 25.000], ["M9", 81.360, 28.000], ["M9", 81.360, 31.000],
  ["M9", 70.560, 69.000], ["M9", 70.560, 72.000], ["M9", 70.560, 75.000], ["M9", 70.560, 78.000], ["M9", 70.560, 81.000],
  ["M9", 81.360, 69.000], ["M9", 81.360, 72.000], ["M9", 81.360, 75.000], ["M9", 81.360, 78.000], ["M9", 81.360, 81.000],
  ["M9", 70.560, 119.000], ["M9", 70.560, 122.000], ["M9", 70.560, 125.000], ["M9", 70.560, 128.000], ["M9", 70.560, 131.000],
  ["M9", 81.360, 119.000], ["M9", 81.360, 122.000], ["M9", 81.360, 125.000], ["M9", 81.360, 128.000], ["M9", 81.360, 131.000],
  ["M9", 124.560, 19.000], ["M9", 124.560, 22.000], ["M9", 124.560, 25.000], ["M9", 124.560, 28.000], ["M9", 124.560, 31.000],
  ["M9", 124.560, 69.000], ["M9", 124.560, 72.000], ["M9", 124.560, 75.000], ["M9", 124.560, 78.000], ["M9", 124.560, 81.000],
  ["M9", 124.560, 119.000], ["M9", 124.560, 122.000], ["M9", 124.560, 125.000], ["M9", 124.560, 128.000], ["M9", 124.560, 131.000],
  ["M9", 167.760, 19.000], ["M9", 167.760, 22.000], ["M9", 167.760, 25.000], ["M9", 167.760, 28.000], ["M9", 167.760, 31.000],
  ["M9", 178.560, 19.000], ["M9", 178.560, 22.000], ["M9", 178.560, 25.000], ["M9", 178.560, 28.000], ["M9", 178.560, 31.000],
  ["M9", 167.760, 69.000], ["M9", 167.760, 72.000], ["M9", 167.760, 75.000], ["M9", 167.760, 78.000], ["M9", 167.760, 81.000],
  ["M9", 178.560, 69.000], ["M9", 178.560, 72.000], ["M9", 178.560, 75.000], ["M9", 178.560, 78.000], ["M9", 178.560, 81.000],
  ["M9", 167.760, 119.000], ["M9", 167.760, 122.000], ["M9", 167.760, 125.000], ["M9", 167.760, 128.000], ["M9", 167.760, 131.000],
  ["M9", 178.560, 119.000], ["M9", 178.560, 122.000], ["M9", 178.560, 125.000], ["M9", 178.560, 128.000], ["M9", 178.560, 131.000],
]
sources.VSS = [
  ["M9", 46.360, 19.000], ["M9", 46.360, 22.000], ["M9", 46.360, 25.000], ["M9", 46.360, 28.000], ["M9", 46.360, 31.000],
  ["M9", 57.160, 19.000], ["M9", 57.160, 22.000], ["M9", 57.160, 25.000], ["M9", 57.160, 28.000], ["M9", 57.160, 31.000],
  ["M9", 46.360, 69.000], ["M9", 46.360, 72.000], ["M9", 46.360, 75.000], ["M9", 46.360, 78.000], ["M9", 46.360, 81.000],
  ["M9", 57.160, 69.000], ["M9", 57.160, 72.000], ["M9", 57.160, 75.000], ["M9", 57.160, 78.000], ["M9", 57.160, 81.000],
  ["M9", 46.360, 119.000], ["M9", 46.360, 122.000], ["M9", 46.360, 125.000], ["M9", 46.360, 128.000], ["M9", 46.360, 131.000],
  ["M9", 57.160, 119.000], ["M9", 57.160, 122.000], ["M9", 57.160, 125.000], ["M9", 57.160, 128.000], ["M9", 57.160, 131.000],
  ["M9", 100.360, 19.000], ["M9", 100.360, 22.000], ["M9", 100.360, 25.000], ["M9", 100.360, 28.000], ["M9", 100.360, 31.000],
  ["M9", 100.360, 69.000], ["M9", 100.360, 72.000], ["M9", 100.360, 75.000], ["M9", 100.360, 78.000], ["M9", 100.360, 81.000],
  ["M9", 100.360, 119.000], ["M9", 100.360, 122.000], ["M9", 100.360, 125.000], ["M9", 100.360, 128.000], ["M9", 100.360, 131.000],
  ["M9", 143.560, 19.000], ["M9", 143.560, 22.000], ["M9", 143.560, 25.000], ["M9", 143.560, 28.000], ["M9", 143.560, 31.000],
  ["M9", 154.360, 19.000], ["M9", 154.360, 22.000], ["M9", 154.360, 25.000], ["M9", 154.360, 28.000], ["M9", 154.360, 31.000],
  ["M9", 143.560, 69.000], ["M9", 143.560, 72.000], ["M9", 143.560, 75.000], ["M9", 143.560, 78.000], ["M9", 143.560, 81.000],
  ["M9", 154.360, 69.000], ["M9", 154.360, 72.000], ["M9", 154.360, 75.000], ["M9", 154.360, 78.000], ["M9", 154.360, 81.000],
  ["M9", 143.560, 119.000], ["M9", 143.560, 122.000], ["M9", 143.560, 125.000], ["M9", 143.560, 128.000], ["M9", 143.560, 131.000],
  ["M9", 154.360, 119.000], ["M9", 154.360, 122.000], ["M9", 154.360, 125.000], ["M9", 154.360, 128.000], ["M9", 154.360, 131.000],
  ["M9", 197.560, 19.000], ["M9", 197.560, 22.000], ["M9", 197.560, 25.000], ["M9", 197.560, 28.000], ["M9", 197.560, 31.000],
  ["M9", 197.560, 69.000], ["M9", 197.560, 72.000], ["M9", 197.560, 75.000], ["M9", 197.560, 78.000], ["M9", 197.560, 81.000],
  ["M9", 197.560, 119.000], ["M9", 197.560, 122.000], ["M9", 197.560, 125.000], ["M9", 197.560, 128.000], ["M9", 197.560, 131.000],
]
