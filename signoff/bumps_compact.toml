# bumps_compact.toml : bump feed points, written by scripts/bump_sources.py

[power.sources]
VDD = [
  ["M9", 11.160, 12.000],
  ["M9", 11.160, 16.000],
  ["M9", 11.160, 20.000],
  ["M9", 11.160, 24.000],
  ["M9", 11.160, 28.000],
  ["M9", 11.160, 52.000],
  ["M9", 11.160, 56.000],
  ["M9", 11.160, 60.000],
  ["M9", 11.160, 64.000],
  ["M9", 11.160, 68.000],
  ["M9", 11.160, 92.000],
  ["M9", 11.160, 96.000],
  ["M9", 11.160, 100.000],
  ["M9", 11.160, 104.000],
  ["M9", 11.160, 108.000],
  ["M9", 11.160, 132.000],
  ["M9", 11.160, 136.000],
  ["M9", 11.160, 140.000],
  ["M9", 32.760, 12.000],
  ["M9", 32.760, 16.000],
  ["M9", 32.760, 20.000],
  ["M9", 32.760, 24.000],
  ["M9", 32.760, 28.000],
  ["M9", 32.760, 52.000],
  ["M9", 32.760, 56.000],
  ["M9", 32.760, 60.000],
  ["M9", 32.760, 64.000],
  ["M9", 32.760, 68.000],
  ["M9", 32.760, 92.000],
  ["M9", 32.760, 96.000],
  ["M9", 32.760, 100.000],
  ["M9", 32.760, 104.000],
  ["M9", 32.760, 108.000],
  ["M9", 32.760, 132.000],
  ["M9", 32.760, 136.000],
  ["M9", 32.760, 140.000],
  ["M9", 54.360, 12.000],
  ["M9", 54.360, 16.000],
  ["M9", 54.360, 20.000],
  ["M9", 54.360, 24.000],
  ["M9", 54.360, 28.000],
  ["M9", 54.360, 52.000],
  ["M9", 54.360, 56.000],
  ["M9", 54.360, 60.000],
  ["M9", 54.360, 64.000],
  ["M9", 54.360, 68.000],
  ["M9", 54.360, 92.000],
  ["M9", 54.360, 96.000],
  ["M9", 54.360, 100.000],
  ["M9", 54.360, 104.000],
  ["M9", 54.360, 108.000],
  ["M9", 54.360, 132.000],
  ["M9", 54.360, 136.000],
  ["M9", 54.360, 140.000],
  ["M9", 75.960, 12.000],
  ["M9", 75.960, 16.000],
  ["M9", 75.960, 20.000],
  ["M9", 75.960, 24.000],
  ["M9", 75.960, 28.000],
  ["M9", 75.960, 52.000],
  ["M9", 75.960, 56.000],
  ["M9", 75.960, 60.000],
  ["M9", 75.960, 64.000],
  ["M9", 75.960, 68.000],
  ["M9", 75.960, 92.000],
  ["M9", 75.960, 96.000],
  ["M9", 75.960, 100.000],
  ["M9", 75.960, 104.000],
  ["M9", 75.960, 108.000],
  ["M9", 75.960, 132.000],
  ["M9", 75.960, 136.000],
  ["M9", 75.960, 140.000],
  ["M9", 97.560, 12.000],
  ["M9", 97.560, 16.000],
  ["M9", 97.560, 20.000],
  ["M9", 97.560, 24.000],
  ["M9", 97.560, 28.000],
  ["M9", 97.560, 52.000],
  ["M9", 97.560, 56.000],
  ["M9", 97.560, 60.000],
  ["M9", 97.560, 64.000],
  ["M9", 97.560, 68.000],
  ["M9", 97.560, 92.000],
  ["M9", 97.560, 96.000],
  ["M9", 97.560, 100.000],
  ["M9", 97.560, 104.000],
  ["M9", 97.560, 108.000],
  ["M9", 97.560, 132.000],
  ["M9", 97.560, 136.000],
  ["M9", 97.560, 140.000],
  ["M9", 119.160, 12.000],
  ["M9", 119.160, 16.000],
  ["M9", 119.160, 20.000],
  ["M9", 119.160, 24.000],
  ["M9", 119.160, 28.000],
  ["M9", 119.160, 52.000],
  ["M9", 119.160, 56.000],
  ["M9", 119.160, 60.000],
  ["M9", 119.160, 64.000],
  ["M9", 119.160, 68.000],
  ["M9", 119.160, 92.000],
  ["M9", 119.160, 96.000],
  ["M9", 119.160, 100.000],
  ["M9", 119.160, 104.000],
  ["M9", 119.160, 108.000],
  ["M9", 119.160, 132.000],
  ["M9", 119.160, 136.000],
  ["M9", 119.160, 140.000],
  ["M9", 140.760, 12.000],
  ["M9", 140.760, 16.000],
  ["M9", 140.760, 20.000],
  ["M9", 140.760, 24.000],
  ["M9", 140.760, 28.000],
  ["M9", 140.760, 52.000],
  ["M9", 140.760, 56.000],
  ["M9", 140.760, 60.000],
  ["M9", 140.760, 64.000],
  ["M9", 140.760, 68.000],
  ["M9", 140.760, 92.000],
  ["M9", 140.760, 96.000],
  ["M9", 140.760, 100.000],
  ["M9", 140.760, 104.000],
  ["M9", 140.760, 108.000],
  ["M9", 140.760, 132.000],
  ["M9", 140.760, 136.000],
  ["M9", 140.760, 140.000],
  ["M9", 162.360, 12.000],
  ["M9", 162.360, 16.000],
  ["M9", 162.360, 20.000],
  ["M9", 162.360, 24.000],
  ["M9", 162.360, 28.000],
  ["M9", 162.360, 52.000],
  ["M9", 162.360, 56.000],
  ["M9", 162.360, 60.000],
  ["M9", 162.360, 64.000],
  ["M9", 162.360, 68.000],
  ["M9", 162.360, 92.000],
  ["M9", 162.360, 96.000],
  ["M9", 162.360, 100.000],
  ["M9", 162.360, 104.000],
  ["M9", 162.360, 108.000],
  ["M9", 162.360, 132.000],
  ["M9", 162.360, 136.000],
  ["M9", 162.360, 140.000],
  ["M9", 183.960, 12.000],
  ["M9", 183.960, 16.000],
  ["M9", 183.960, 20.000],
  ["M9", 183.960, 24.000],
  ["M9", 183.960, 28.000],
  ["M9", 183.960, 52.000],
  ["M9", 183.960, 56.000],
  ["M9", 183.960, 60.000],
  ["M9", 183.960, 64.000],
  ["M9", 183.960, 68.000],
  ["M9", 183.960, 92.000],
  ["M9", 183.960, 96.000],
  ["M9", 183.960, 100.000],
  ["M9", 183.960, 104.000],
  ["M9", 183.960, 108.000],
  ["M9", 183.960, 132.000],
  ["M9", 183.960, 136.000],
  ["M9", 183.960, 140.000],
  ["M9", 205.560, 12.000],
  ["M9", 205.560, 16.000],
  ["M9", 205.560, 20.000],
  ["M9", 205.560, 24.000],
  ["M9", 205.560, 28.000],
  ["M9", 205.560, 52.000],
  ["M9", 205.560, 56.000],
  ["M9", 205.560, 60.000],
  ["M9", 205.560, 64.000],
  ["M9", 205.560, 68.000],
  ["M9", 205.560, 92.000],
  ["M9", 205.560, 96.000],
  ["M9", 205.560, 100.000],
  ["M9", 205.560, 104.000],
  ["M9", 205.560, 108.000],
  ["M9", 205.560, 132.000],
  ["M9", 205.560, 136.000],
  ["M9", 205.560, 140.000],
]
VSS = [
  ["M9", 6.160, 32.000],
  ["M9", 6.160, 36.000],
  ["M9", 6.160, 40.000],
  ["M9", 6.160, 44.000],
  ["M9", 6.160, 48.000],
  ["M9", 6.160, 72.000],
  ["M9", 6.160, 76.000],
  ["M9", 6.160, 80.000],
  ["M9", 6.160, 84.000],
  ["M9", 6.160, 88.000],
  ["M9", 6.160, 112.000],
  ["M9", 6.160, 116.000],
  ["M9", 6.160, 120.000],
  ["M9", 6.160, 124.000],
  ["M9", 6.160, 128.000],
  ["M9", 27.760, 32.000],
  ["M9", 27.760, 36.000],
  ["M9", 27.760, 40.000],
  ["M9", 27.760, 44.000],
  ["M9", 27.760, 48.000],
  ["M9", 27.760, 72.000],
  ["M9", 27.760, 76.000],
  ["M9", 27.760, 80.000],
  ["M9", 27.760, 84.000],
  ["M9", 27.760, 88.000],
  ["M9", 27.760, 112.000],
  ["M9", 27.760, 116.000],
  ["M9", 27.760, 120.000],
  ["M9", 27.760, 124.000],
  ["M9", 27.760, 128.000],
  ["M9", 49.360, 32.000],
  ["M9", 49.360, 36.000],
  ["M9", 49.360, 40.000],
  ["M9", 49.360, 44.000],
  ["M9", 49.360, 48.000],
  ["M9", 49.360, 72.000],
  ["M9", 49.360, 76.000],
  ["M9", 49.360, 80.000],
  ["M9", 49.360, 84.000],
  ["M9", 49.360, 88.000],
  ["M9", 49.360, 112.000],
  ["M9", 49.360, 116.000],
  ["M9", 49.360, 120.000],
  ["M9", 49.360, 124.000],
  ["M9", 49.360, 128.000],
  ["M9", 70.960, 32.000],
  ["M9", 70.960, 36.000],
  ["M9", 70.960, 40.000],
  ["M9", 70.960, 44.000],
  ["M9", 70.960, 48.000],
  ["M9", 70.960, 72.000],
  ["M9", 70.960, 76.000],
  ["M9", 70.960, 80.000],
  ["M9", 70.960, 84.000],
  ["M9", 70.960, 88.000],
  ["M9", 70.960, 112.000],
  ["M9", 70.960, 116.000],
  ["M9", 70.960, 120.000],
  ["M9", 70.960, 124.000],
  ["M9", 70.960, 128.000],
  ["M9", 92.560, 32.000],
  ["M9", 92.560, 36.000],
  ["M9", 92.560, 40.000],
  ["M9", 92.560, 44.000],
  ["M9", 92.560, 48.000],
  ["M9", 92.560, 72.000],
  ["M9", 92.560, 76.000],
  ["M9", 92.560, 80.000],
  ["M9", 92.560, 84.000],
  ["M9", 92.560, 88.000],
  ["M9", 92.560, 112.000],
  ["M9", 92.560, 116.000],
  ["M9", 92.560, 120.000],
  ["M9", 92.560, 124.000],
  ["M9", 92.560, 128.000],
  ["M9", 114.160, 32.000],
  ["M9", 114.160, 36.000],
  ["M9", 114.160, 40.000],
  ["M9", 114.160, 44.000],
  ["M9", 114.160, 48.000],
  ["M9", 114.160, 72.000],
  ["M9", 114.160, 76.000],
  ["M9", 114.160, 80.000],
  ["M9", 114.160, 84.000],
  ["M9", 114.160, 88.000],
  ["M9", 114.160, 112.000],
  ["M9", 114.160, 116.000],
  ["M9", 114.160, 120.000],
  ["M9", 114.160, 124.000],
  ["M9", 114.160, 128.000],
  ["M9", 135.760, 32.000],
  ["M9", 135.760, 36.000],
  ["M9", 135.760, 40.000],
  ["M9", 135.760, 44.000],
  ["M9", 135.760, 48.000],
  ["M9", 135.760, 72.000],
  ["M9", 135.760, 76.000],
  ["M9", 135.760, 80.000],
  ["M9", 135.760, 84.000],
  ["M9", 135.760, 88.000],
  ["M9", 135.760, 112.000],
  ["M9", 135.760, 116.000],
  ["M9", 135.760, 120.000],
  ["M9", 135.760, 124.000],
  ["M9", 135.760, 128.000],
  ["M9", 157.360, 32.000],
  ["M9", 157.360, 36.000],
  ["M9", 157.360, 40.000],
  ["M9", 157.360, 44.000],
  ["M9", 157.360, 48.000],
  ["M9", 157.360, 72.000],
  ["M9", 157.360, 76.000],
  ["M9", 157.360, 80.000],
  ["M9", 157.360, 84.000],
  ["M9", 157.360, 88.000],
  ["M9", 157.360, 112.000],
  ["M9", 157.360, 116.000],
  ["M9", 157.360, 120.000],
  ["M9", 157.360, 124.000],
  ["M9", 157.360, 128.000],
  ["M9", 178.960, 32.000],
  ["M9", 178.960, 36.000],
  ["M9", 178.960, 40.000],
  ["M9", 178.960, 44.000],
  ["M9", 178.960, 48.000],
  ["M9", 178.960, 72.000],
  ["M9", 178.960, 76.000],
  ["M9", 178.960, 80.000],
  ["M9", 178.960, 84.000],
  ["M9", 178.960, 88.000],
  ["M9", 178.960, 112.000],
  ["M9", 178.960, 116.000],
  ["M9", 178.960, 120.000],
  ["M9", 178.960, 124.000],
  ["M9", 178.960, 128.000],
  ["M9", 200.560, 32.000],
  ["M9", 200.560, 36.000],
  ["M9", 200.560, 40.000],
  ["M9", 200.560, 44.000],
  ["M9", 200.560, 48.000],
  ["M9", 200.560, 72.000],
  ["M9", 200.560, 76.000],
  ["M9", 200.560, 80.000],
  ["M9", 200.560, 84.000],
  ["M9", 200.560, 88.000],
  ["M9", 200.560, 112.000],
  ["M9", 200.560, 116.000],
  ["M9", 200.560, 120.000],
  ["M9", 200.560, 124.000],
  ["M9", 200.560, 128.000],
  ["M9", 222.160, 32.000],
  ["M9", 222.160, 36.000],
  ["M9", 222.160, 40.000],
  ["M9", 222.160, 44.000],
  ["M9", 222.160, 48.000],
  ["M9", 222.160, 72.000],
  ["M9", 222.160, 76.000],
  ["M9", 222.160, 80.000],
  ["M9", 222.160, 84.000],
  ["M9", 222.160, 88.000],
  ["M9", 222.160, 112.000],
  ["M9", 222.160, 116.000],
  ["M9", 222.160, 120.000],
  ["M9", 222.160, 124.000],
  ["M9", 222.160, 128.000],
]
