# bumps.toml : bump feed points, written by scripts/bump_sources.py

[power.sources]
VDD = [
  ["M9", 11.760, 12.000],
  ["M9", 11.760, 16.000],
  ["M9", 11.760, 20.000],
  ["M9", 11.760, 24.000],
  ["M9", 11.760, 28.000],
  ["M9", 11.760, 52.000],
  ["M9", 11.760, 56.000],
  ["M9", 11.760, 60.000],
  ["M9", 11.760, 64.000],
  ["M9", 11.760, 68.000],
  ["M9", 11.760, 92.000],
  ["M9", 11.760, 96.000],
  ["M9", 11.760, 100.000],
  ["M9", 11.760, 104.000],
  ["M9", 11.760, 108.000],
  ["M9", 11.760, 132.000],
  ["M9", 11.760, 136.000],
  ["M9", 11.760, 140.000],
  ["M9", 11.760, 144.000],
  ["M9", 11.760, 148.000],
  ["M9", 33.360, 12.000],
  ["M9", 33.360, 16.000],
  ["M9", 33.360, 20.000],
  ["M9", 33.360, 24.000],
  ["M9", 33.360, 28.000],
  ["M9", 33.360, 52.000],
  ["M9", 33.360, 56.000],
  ["M9", 33.360, 60.000],
  ["M9", 33.360, 64.000],
  ["M9", 33.360, 68.000],
  ["M9", 33.360, 92.000],
  ["M9", 33.360, 96.000],
  ["M9", 33.360, 100.000],
  ["M9", 33.360, 104.000],
  ["M9", 33.360, 108.000],
  ["M9", 33.360, 132.000],
  ["M9", 33.360, 136.000],
  ["M9", 33.360, 140.000],
  ["M9", 33.360, 144.000],
  ["M9", 33.360, 148.000],
  ["M9", 54.960, 12.000],
  ["M9", 54.960, 16.000],
  ["M9", 54.960, 20.000],
  ["M9", 54.960, 24.000],
  ["M9", 54.960, 28.000],
  ["M9", 54.960, 52.000],
  ["M9", 54.960, 56.000],
  ["M9", 54.960, 60.000],
  ["M9", 54.960, 64.000],
  ["M9", 54.960, 68.000],
  ["M9", 54.960, 92.000],
  ["M9", 54.960, 96.000],
  ["M9", 54.960, 100.000],
  ["M9", 54.960, 104.000],
  ["M9", 54.960, 108.000],
  ["M9", 54.960, 132.000],
  ["M9", 54.960, 136.000],
  ["M9", 54.960, 140.000],
  ["M9", 54.960, 144.000],
  ["M9", 54.960, 148.000],
  ["M9", 76.560, 12.000],
  ["M9", 76.560, 16.000],
  ["M9", 76.560, 20.000],
  ["M9", 76.560, 24.000],
  ["M9", 76.560, 28.000],
  ["M9", 76.560, 52.000],
  ["M9", 76.560, 56.000],
  ["M9", 76.560, 60.000],
  ["M9", 76.560, 64.000],
  ["M9", 76.560, 68.000],
  ["M9", 76.560, 92.000],
  ["M9", 76.560, 96.000],
  ["M9", 76.560, 100.000],
  ["M9", 76.560, 104.000],
  ["M9", 76.560, 108.000],
  ["M9", 76.560, 132.000],
  ["M9", 76.560, 136.000],
  ["M9", 76.560, 140.000],
  ["M9", 76.560, 144.000],
  ["M9", 76.560, 148.000],
  ["M9", 98.160, 12.000],
  ["M9", 98.160, 16.000],
  ["M9", 98.160, 20.000],
  ["M9", 98.160, 24.000],
  ["M9", 98.160, 28.000],
  ["M9", 98.160, 52.000],
  ["M9", 98.160, 56.000],
  ["M9", 98.160, 60.000],
  ["M9", 98.160, 64.000],
  ["M9", 98.160, 68.000],
  ["M9", 98.160, 92.000],
  ["M9", 98.160, 96.000],
  ["M9", 98.160, 100.000],
  ["M9", 98.160, 104.000],
  ["M9", 98.160, 108.000],
  ["M9", 98.160, 132.000],
  ["M9", 98.160, 136.000],
  ["M9", 98.160, 140.000],
  ["M9", 98.160, 144.000],
  ["M9", 98.160, 148.000],
  ["M9", 119.760, 12.000],
  ["M9", 119.760, 16.000],
  ["M9", 119.760, 20.000],
  ["M9", 119.760, 24.000],
  ["M9", 119.760, 28.000],
  ["M9", 119.760, 52.000],
  ["M9", 119.760, 56.000],
  ["M9", 119.760, 60.000],
  ["M9", 119.760, 64.000],
  ["M9", 119.760, 68.000],
  ["M9", 119.760, 92.000],
  ["M9", 119.760, 96.000],
  ["M9", 119.760, 100.000],
  ["M9", 119.760, 104.000],
  ["M9", 119.760, 108.000],
  ["M9", 119.760, 132.000],
  ["M9", 119.760, 136.000],
  ["M9", 119.760, 140.000],
  ["M9", 119.760, 144.000],
  ["M9", 119.760, 148.000],
  ["M9", 141.360, 12.000],
  ["M9", 141.360, 16.000],
  ["M9", 141.360, 20.000],
  ["M9", 141.360, 24.000],
  ["M9", 141.360, 28.000],
  ["M9", 141.360, 52.000],
  ["M9", 141.360, 56.000],
  ["M9", 141.360, 60.000],
  ["M9", 141.360, 64.000],
  ["M9", 141.360, 68.000],
  ["M9", 141.360, 92.000],
  ["M9", 141.360, 96.000],
  ["M9", 141.360, 100.000],
  ["M9", 141.360, 104.000],
  ["M9", 141.360, 108.000],
  ["M9", 141.360, 132.000],
  ["M9", 141.360, 136.000],
  ["M9", 141.360, 140.000],
  ["M9", 141.360, 144.000],
  ["M9", 141.360, 148.000],
  ["M9", 162.960, 12.000],
  ["M9", 162.960, 16.000],
  ["M9", 162.960, 20.000],
  ["M9", 162.960, 24.000],
  ["M9", 162.960, 28.000],
  ["M9", 162.960, 52.000],
  ["M9", 162.960, 56.000],
  ["M9", 162.960, 60.000],
  ["M9", 162.960, 64.000],
  ["M9", 162.960, 68.000],
  ["M9", 162.960, 92.000],
  ["M9", 162.960, 96.000],
  ["M9", 162.960, 100.000],
  ["M9", 162.960, 104.000],
  ["M9", 162.960, 108.000],
  ["M9", 162.960, 132.000],
  ["M9", 162.960, 136.000],
  ["M9", 162.960, 140.000],
  ["M9", 162.960, 144.000],
  ["M9", 162.960, 148.000],
  ["M9", 184.560, 12.000],
  ["M9", 184.560, 16.000],
  ["M9", 184.560, 20.000],
  ["M9", 184.560, 24.000],
  ["M9", 184.560, 28.000],
  ["M9", 184.560, 52.000],
  ["M9", 184.560, 56.000],
  ["M9", 184.560, 60.000],
  ["M9", 184.560, 64.000],
  ["M9", 184.560, 68.000],
  ["M9", 184.560, 92.000],
  ["M9", 184.560, 96.000],
  ["M9", 184.560, 100.000],
  ["M9", 184.560, 104.000],
  ["M9", 184.560, 108.000],
  ["M9", 184.560, 132.000],
  ["M9", 184.560, 136.000],
  ["M9", 184.560, 140.000],
  ["M9", 184.560, 144.000],
  ["M9", 184.560, 148.000],
  ["M9", 206.160, 12.000],
  ["M9", 206.160, 16.000],
  ["M9", 206.160, 20.000],
  ["M9", 206.160, 24.000],
  ["M9", 206.160, 28.000],
  ["M9", 206.160, 52.000],
  ["M9", 206.160, 56.000],
  ["M9", 206.160, 60.000],
  ["M9", 206.160, 64.000],
  ["M9", 206.160, 68.000],
  ["M9", 206.160, 92.000],
  ["M9", 206.160, 96.000],
  ["M9", 206.160, 100.000],
  ["M9", 206.160, 104.000],
  ["M9", 206.160, 108.000],
  ["M9", 206.160, 132.000],
  ["M9", 206.160, 136.000],
  ["M9", 206.160, 140.000],
  ["M9", 206.160, 144.000],
  ["M9", 206.160, 148.000],
  ["M9", 227.760, 12.000],
  ["M9", 227.760, 16.000],
  ["M9", 227.760, 20.000],
  ["M9", 227.760, 24.000],
  ["M9", 227.760, 28.000],
  ["M9", 227.760, 52.000],
  ["M9", 227.760, 56.000],
  ["M9", 227.760, 60.000],
  ["M9", 227.760, 64.000],
  ["M9", 227.760, 68.000],
  ["M9", 227.760, 92.000],
  ["M9", 227.760, 96.000],
  ["M9", 227.760, 100.000],
  ["M9", 227.760, 104.000],
  ["M9", 227.760, 108.000],
  ["M9", 227.760, 132.000],
  ["M9", 227.760, 136.000],
  ["M9", 227.760, 140.000],
  ["M9", 227.760, 144.000],
  ["M9", 227.760, 148.000],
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
