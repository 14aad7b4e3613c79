# Written by flow/bump_sources.py from the bump cells of build/flow/results/asap7/lhotse_hme/base/3_place.odb.
[power]
sources.VDD = [
  ["M9", 18.000, 18.000],  # bump_0_0
  ["M9", 18.000, 22.000],  # bump_0_0
  ["M9", 18.000, 26.000],  # bump_0_0
  ["M9", 18.000, 30.000],  # bump_0_0
  ["M9", 18.000, 32.000],  # bump_0_0
  ["M9", 18.000, 68.000],  # bump_0_1
  ["M9", 18.000, 72.000],  # bump_0_1
  ["M9", 18.000, 76.000],  # bump_0_1
  ["M9", 18.000, 80.000],  # bump_0_1
  ["M9", 18.000, 82.000],  # bump_0_1
  ["M9", 18.000, 118.000],  # bump_0_2
  ["M9", 18.000, 122.000],  # bump_0_2
  ["M9", 18.000, 126.000],  # bump_0_2
  ["M9", 18.000, 130.000],  # bump_0_2
  ["M9", 18.000, 132.000],  # bump_0_2
  ["M9", 18.000, 168.000],  # bump_0_3
  ["M9", 18.000, 172.000],  # bump_0_3
  ["M9", 18.000, 176.000],  # bump_0_3
  ["M9", 18.000, 180.000],  # bump_0_3
  ["M9", 18.000, 182.000],  # bump_0_3
  ["M9", 20.000, 18.000],  # bump_0_0
  ["M9", 20.000, 22.000],  # bump_0_0
  ["M9", 20.000, 26.000],  # bump_0_0
  ["M9", 20.000, 30.000],  # bump_0_0
  ["M9", 20.000, 32.000],  # bump_0_0
  ["M9", 20.000, 68.000],  # bump_0_1
  ["M9", 20.000, 72.000],  # bump_0_1
  ["M9", 20.000, 76.000],  # bump_0_1
  ["M9", 20.000, 80.000],  # bump_0_1
  ["M9", 20.000, 82.000],  # bump_0_1
  ["M9", 20.000, 118.000],  # bump_0_2
  ["M9", 20.000, 122.000],  # bump_0_2
  ["M9", 20.000, 126.000],  # bump_0_2
  ["M9", 20.000, 130.000],  # bump_0_2
  ["M9", 20.000, 132.000],  # bump_0_2
  ["M9", 20.000, 168.000],  # bump_0_3
  ["M9", 20.000, 172.000],  # bump_0_3
  ["M9", 20.000, 176.000],  # bump_0_3
  ["M9", 20.000, 180.000],  # bump_0_3
  ["M9", 20.000, 182.000],  # bump_0_3
  ["M9", 24.000, 18.000],  # bump_0_0
  ["M9", 24.000, 22.000],  # bump_0_0
  ["M9", 24.000, 26.000],  # bump_0_0
  ["M9", 24.000, 30.000],  # bump_0_0
  ["M9", 24.000, 32.000],  # bump_0_0
  ["M9", 24.000, 68.000],  # bump_0_1
  ["M9", 24.000, 72.000],  # bump_0_1
  ["M9", 24.000, 76.000],  # bump_0_1
  ["M9", 24.000, 80.000],  # bump_0_1
  ["M9", 24.000, 82.000],  # bump_0_1
  ["M9", 24.000, 118.000],  # bump_0_2
  ["M9", 24.000, 122.000],  # bump_0_2
  ["M9", 24.000, 126.000],  # bump_0_2
  ["M9", 24.000, 130.000],  # bump_0_2
  ["M9", 24.000, 132.000],  # bump_0_2
  ["M9", 24.000, 168.000],  # bump_0_3
  ["M9", 24.000, 172.000],  # bump_0_3
  ["M9", 24.000, 176.000],  # bump_0_3
  ["M9", 24.000, 180.000],  # bump_0_3
  ["M9", 24.000, 182.000],  # bump_0_3
  ["M9", 26.000, 18.000],  # bump_0_0
  ["M9", 26.000, 22.000],  # bump_0_0
  ["M9", 26.000, 26.000],  # bump_0_0
  ["M9", 26.000, 30.000],  # bump_0_0
  ["M9", 26.000, 32.000],  # bump_0_0
  ["M9", 26.000, 68.000],  # bump_0_1
  ["M9", 26.000, 72.000],  # bump_0_1
  ["M9", 26.000, 76.000],  # bump_0_1
  ["M9", 26.000, 80.000],  # bump_0_1
  ["M9", 26.000, 82.000],  # bump_0_1
  ["M9", 26.000, 118.000],  # bump_0_2
  ["M9", 26.000, 122.000],  # bump_0_2
  ["M9", 26.000, 126.000],  # bump_0_2
  ["M9", 26.000, 130.000],  # bump_0_2
  ["M9", 26.000, 132.000],  # bump_0_2
  ["M9", 26.000, 168.000],  # bump_0_3
  ["M9", 26.000, 172.000],  # bump_0_3
  ["M9", 26.000, 176.000],  # bump_0_3
  ["M9", 26.000, 180.000],  # bump_0_3
  ["M9", 26.000, 182.000],  # bump_0_3
  ["M9", 30.000, 18.000],  # bump_0_0
  ["M9", 30.000, 22.000],  # bump_0_0
  ["M9", 30.000, 26.000],  # bump_0_0
  ["M9", 30.000, 30.000],  # bump_0_0
  ["M9", 30.000, 32.000],  # bump_0_0
  ["M9", 30.000, 68.000],  # bump_0_1
  ["M9", 30.000, 72.000],  # bump_0_1
  ["M9", 30.000, 76.000],  # bump_0_1
  ["M9", 30.000, 80.000],  # bump_0_1
  ["M9", 30.000, 82.000],  # bump_0_1
  ["M9", 30.000, 118.000],  # bump_0_2
  ["M9", 30.000, 122.000],  # bump_0_2
  ["M9", 30.000, 126.000],  # bump_0_2
  ["M9", 30.000, 130.000],  # bump_0_2
  ["M9", 30.000, 132.000],  # bump_0_2
  ["M9", 30.000, 168.000],  # bump_0_3
  ["M9", 30.000, 172.000],  # bump_0_3
  ["M9", 30.000, 176.000],  # bump_0_3
  ["M9", 30.000, 180.000],  # bump_0_3
  ["M9", 30.000, 182.000],  # bump_0_3
  ["M9", 32.000, 18.000],  # bump_0_0
  ["M9", 32.000, 22.000],  # bump_0_0
  ["M9", 32.000, 26.000],  # bump_0_0
  ["M9", 32.000, 30.000],  # bump_0_0
  ["M9", 32.000, 32.000],  # bump_0_0
  ["M9", 32.000, 68.000],  # bump_0_1
  ["M9", 32.000, 72.000],  # bump_0_1
  ["M9", 32.000, 76.000],  # bump_0_1
  ["M9", 32.000, 80.000],  # bump_0_1
  ["M9", 32.000, 82.000],  # bump_0_1
  ["M9", 32.000, 118.000],  # bump_0_2
  ["M9", 32.000, 122.000],  # bump_0_2
  ["M9", 32.000, 126.000],  # bump_0_2
  ["M9", 32.000, 130.000],  # bump_0_2
  ["M9", 32.000, 132.000],  # bump_0_2
  ["M9", 32.000, 168.000],  # bump_0_3
  ["M9", 32.000, 172.000],  # bump_0_3
  ["M9", 32.000, 176.000],  # bump_0_3
  ["M9", 32.000, 180.000],  # bump_0_3
  ["M9", 32.000, 182.000],  # bump_0_3
  ["M9", 118.000, 18.000],  # bump_2_0
  ["M9", 118.000, 22.000],  # bump_2_0
  ["M9", 118.000, 26.000],  # bump_2_0
  ["M9", 118.000, 30.000],  # bump_2_0
  ["M9", 118.000, 32.000],  # bump_2_0
  ["M9", 118.000, 68.000],  # bump_2_1
  ["M9", 118.000, 72.000],  # bump_2_1
  ["M9", 118.000, 76.000],  # bump_2_1
  ["M9", 118.000, 80.000],  # bump_2_1
  ["M9", 118.000, 82.000],  # bump_2_1
  ["M9", 118.000, 118.000],  # bump_2_2
  ["M9", 118.000, 122.000],  # bump_2_2
  ["M9", 118.000, 126.000],  # bump_2_2
  ["M9", 118.000, 130.000],  # bump_2_2
  ["M9", 118.000, 132.000],  # bump_2_2
  ["M9", 118.000, 168.000],  # bump_2_3
  ["M9", 118.000, 172.000],  # bump_2_3
  ["M9", 118.000, 176.000],  # bump_2_3
  ["M9", 118.000, 180.000],  # bump_2_3
  ["M9", 118.000, 182.000],  # bump_2_3
  ["M9", 120.000, 18.000],  # bump_2_0
  ["M9", 120.000, 22.000],  # bump_2_0
  ["M9", 120.000, 26.000],  # bump_2_0
  ["M9", 120.000, 30.000],  # bump_2_0
  ["M9", 120.000, 32.000],  # bump_2_0
  ["M9", 120.000, 68.000],  # bump_2_1
  ["M9", 120.000, 72.000],  # bump_2_1
  ["M9", 120.000, 76.000],  # bump_2_1
  ["M9", 120.000, 80.000],  # bump_2_1
  ["M9", 120.000, 82.000],  # bump_2_1
  ["M9", 120.000, 118.000],  # bump_2_2
  ["M9", 120.000, 122.000],  # bump_2_2
  ["M9", 120.000, 126.000],  # bump_2_2
  ["M9", 120.000, 130.000],  # bump_2_2
  ["M9", 120.000, 132.000],  # bump_2_2
  ["M9", 120.000, 168.000],  # bump_2_3
  ["M9", 120.000, 172.000],  # bump_2_3
  ["M9", 120.000, 176.000],  # bump_2_3
  ["M9", 120.000, 180.000],  # bump_2_3
  ["M9", 120.000, 182.000],  # bump_2_3
  ["M9", 124.000, 18.000],  # bump_2_0
  ["M9", 124.000, 22.000],  # bump_2_0
  ["M9", 124.000, 26.000],  # bump_2_0
  ["M9", 124.000, 30.000],  # bump_2_0
  ["M9", 124.000, 32.000],  # bump_2_0
  ["M9", 124.000, 68.000],  # bump_2_1
  ["M9", 124.000, 72.000],  # bump_2_1
  ["M9", 124.000, 76.000],  # bump_2_1
  ["M9", 124.000, 80.000],  # bump_2_1
  ["M9", 124.000, 82.000],  # bump_2_1
  ["M9", 124.000, 118.000],  # bump_2_2
  ["M9", 124.000, 122.000],  # bump_2_2
  ["M9", 124.000, 126.000],  # bump_2_2
  ["M9", 124.000, 130.000],  # bump_2_2
  ["M9", 124.000, 132.000],  # bump_2_2
  ["M9", 124.000, 168.000],  # bump_2_3
  ["M9", 124.000, 172.000],  # bump_2_3
  ["M9", 124.000, 176.000],  # bump_2_3
  ["M9", 124.000, 180.000],  # bump_2_3
  ["M9", 124.000, 182.000],  # bump_2_3
  ["M9", 126.000, 18.000],  # bump_2_0
  ["M9", 126.000, 22.000],  # bump_2_0
  ["M9", 126.000, 26.000],  # bump_2_0
  ["M9", 126.000, 30.000],  # bump_2_0
  ["M9", 126.000, 32.000],  # bump_2_0
  ["M9", 126.000, 68.000],  # bump_2_1
  ["M9", 126.000, 72.000],  # bump_2_1
  ["M9", 126.000, 76.000],  # bump_2_1
  ["M9", 126.000, 80.000],  # bump_2_1
  ["M9", 126.000, 82.000],  # bump_2_1
  ["M9", 126.000, 118.000],  # bump_2_2
  ["M9", 126.000, 122.000],  # bump_2_2
  ["M9", 126.000, 126.000],  # bump_2_2
  ["M9", 126.000, 130.000],  # bump_2_2
  ["M9", 126.000, 132.000],  # bump_2_2
  ["M9", 126.000, 168.000],  # bump_2_3
  ["M9", 126.000, 172.000],  # bump_2_3
  ["M9", 126.000, 176.000],  # bump_2_3
  ["M9", 126.000, 180.000],  # bump_2_3
  ["M9", 126.000, 182.000],  # bump_2_3
  ["M9", 130.000, 18.000],  # bump_2_0
  ["M9", 130.000, 22.000],  # bump_2_0
  ["M9", 130.000, 26.000],  # bump_2_0
  ["M9", 130.000, 30.000],  # bump_2_0
  ["M9", 130.000, 32.000],  # bump_2_0
  ["M9", 130.000, 68.000],  # bump_2_1
  ["M9", 130.000, 72.000],  # bump_2_1
  ["M9", 130.000, 76.000],  # bump_2_1
  ["M9", 130.000, 80.000],  # bump_2_1
  ["M9", 130.000, 82.000],  # bump_2_1
  ["M9", 130.000, 118.000],  # bump_2_2
  ["M9", 130.000, 122.000],  # bump_2_2
  ["M9", 130.000, 126.000],  # bump_2_2
  ["M9", 130.000, 130.000],  # bump_2_2
  ["M9", 130.000, 132.000],  # bump_2_2
  ["M9", 130.000, 168.000],  # bump_2_3
  ["M9", 130.000, 172.000],  # bump_2_3
  ["M9", 130.000, 176.000],  # bump_2_3
  ["M9", 130.000, 180.000],  # bump_2_3
  ["M9", 130.000, 182.000],  # bump_2_3
  ["M9", 132.000, 18.000],  # bump_2_0
  ["M9", 132.000, 22.000],  # bump_2_0
  ["M9", 132.000, 26.000],  # bump_2_0
  ["M9", 132.000, 30.000],  # bump_2_0
  ["M9", 132.000, 32.000],  # bump_2_0
  ["M9", 132.000, 68.000],  # bump_2_1
  ["M9", 132.000, 72.000],  # bump_2_1
  ["M9", 132.000, 76.000],  # bump_2_1
  ["M9", 132.000, 80.000],  # bump_2_1
  ["M9", 132.000, 82.000],  # bump_2_1
  ["M9", 132.000, 118.000],  # bump_2_2
  ["M9", 132.000, 122.000],  # bump_2_2
  ["M9", 132.000, 126.000],  # bump_2_2
  ["M9", 132.000, 130.000],  # bump_2_2
  ["M9", 132.000, 132.000],  # bump_2_2
  ["M9", 132.000, 168.000],  # bump_2_3
  ["M9", 132.000, 172.000],  # bump_2_3
  ["M9", 132.000, 176.000],  # bump_2_3
  ["M9", 132.000, 180.000],  # bump_2_3
  ["M9", 132.000, 182.000],  # bump_2_3
  ["M9", 218.000, 18.000],  # bump_4_0
  ["M9", 218.000, 22.000],  # bump_4_0
  ["M9", 218.000, 26.000],  # bump_4_0
  ["M9", 218.000, 30.000],  # bump_4_0
  ["M9", 218.000, 32.000],  # bump_4_0
  ["M9", 218.000, 68.000],  # bump_4_1
  ["M9", 218.000, 72.000],  # bump_4_1
  ["M9", 218.000, 76.000],  # bump_4_1
  ["M9", 218.000, 80.000],  # bump_4_1
  ["M9", 218.000, 82.000],  # bump_4_1
  ["M9", 218.000, 118.000],  # bump_4_2
  ["M9", 218.000, 122.000],  # bump_4_2
  ["M9", 218.000, 126.000],  # bump_4_2
  ["M9", 218.000, 130.000],  # bump_4_2
  ["M9", 218.000, 132.000],  # bump_4_2
  ["M9", 218.000, 168.000],  # bump_4_3
  ["M9", 218.000, 172.000],  # bump_4_3
  ["M9", 218.000, 176.000],  # bump_4_3
  ["M9", 218.000, 180.000],  # bump_4_3
  ["M9", 218.000, 182.000],  # bump_4_3
  ["M9", 220.000, 18.000],  # bump_4_0
  ["M9", 220.000, 22.000],  # bump_4_0
  ["M9", 220.000, 26.000],  # bump_4_0
  ["M9", 220.000, 30.000],  # bump_4_0
  ["M9", 220.000, 32.000],  # bump_4_0
  ["M9", 220.000, 68.000],  # bump_4_1
  ["M9", 220.000, 72.000],  # bump_4_1
  ["M9", 220.000, 76.000],  # bump_4_1
  ["M9", 220.000, 80.000],  # bump_4_1
  ["M9", 220.000, 82.000],  # bump_4_1
  ["M9", 220.000, 118.000],  # bump_4_2
  ["M9", 220.000, 122.000],  # bump_4_2
  ["M9", 220.000, 126.000],  # bump_4_2
  ["M9", 220.000, 130.000],  # bump_4_2
  ["M9", 220.000, 132.000],  # bump_4_2
  ["M9", 220.000, 168.000],  # bump_4_3
  ["M9", 220.000, 172.000],  # bump_4_3
  ["M9", 220.000, 176.000],  # bump_4_3
  ["M9", 220.000, 180.000],  # bump_4_3
  ["M9", 220.000, 182.000],  # bump_4_3
  ["M9", 224.000, 18.000],  # bump_4_0
  ["M9", 224.000, 22.000],  # bump_4_0
  ["M9", 224.000, 26.000],  # bump_4_0
  ["M9", 224.000, 30.000],  # bump_4_0
  ["M9", 224.000, 32.000],  # bump_4_0
  ["M9", 224.000, 68.000],  # bump_4_1
  ["M9", 224.000, 72.000],  # bump_4_1
  ["M9", 224.000, 76.000],  # bump_4_1
  ["M9", 224.000, 80.000],  # bump_4_1
  ["M9", 224.000, 82.000],  # bump_4_1
  ["M9", 224.000, 118.000],  # bump_4_2
  ["M9", 224.000, 122.000],  # bump_4_2
  ["M9", 224.000, 126.000],  # bump_4_2
  ["M9", 224.000, 130.000],  # bump_4_2
  ["M9", 224.000, 132.000],  # bump_4_2
  ["M9", 224.000, 168.000],  # bump_4_3
  ["M9", 224.000, 172.000],  # bump_4_3
  ["M9", 224.000, 176.000],  # bump_4_3
  ["M9", 224.000, 180.000],  # bump_4_3
  ["M9", 224.000, 182.000],  # bump_4_3
  ["M9", 226.000, 18.000],  # bump_4_0
  ["M9", 226.000, 22.000],  # bump_4_0
  ["M9", 226.000, 26.000],  # bump_4_0
  ["M9", 226.000, 30.000],  # bump_4_0
  ["M9", 226.000, 32.000],  # bump_4_0
  ["M9", 226.000, 68.000],  # bump_4_1
  ["M9", 226.000, 72.000],  # bump_4_1
  ["M9", 226.000, 76.000],  # bump_4_1
  ["M9", 226.000, 80.000],  # bump_4_1
  ["M9", 226.000, 82.000],  # bump_4_1
  ["M9", 226.000, 118.000],  # bump_4_2
  ["M9", 226.000, 122.000],  # bump_4_2
  ["M9", 226.000, 126.000],  # bump_4_2
  ["M9", 226.000, 130.000],  # bump_4_2
  ["M9", 226.000, 132.000],  # bump_4_2
  ["M9", 226.000, 168.000],  # bump_4_3
  ["M9", 226.000, 172.000],  # bump_4_3
  ["M9", 226.000, 176.000],  # bump_4_3
  ["M9", 226.000, 180.000],  # bump_4_3
  ["M9", 226.000, 182.000],  # bump_4_3
  ["M9", 230.000, 18.000],  # bump_4_0
  ["M9", 230.000, 22.000],  # bump_4_0
  ["M9", 230.000, 26.000],  # bump_4_0
  ["M9", 230.000, 30.000],  # bump_4_0
  ["M9", 230.000, 32.000],  # bump_4_0
  ["M9", 230.000, 68.000],  # bump_4_1
  ["M9", 230.000, 72.000],  # bump_4_1
  ["M9", 230.000, 76.000],  # bump_4_1
  ["M9", 230.000, 80.000],  # bump_4_1
  ["M9", 230.000, 82.000],  # bump_4_1
  ["M9", 230.000, 118.000],  # bump_4_2
  ["M9", 230.000, 122.000],  # bump_4_2
  ["M9", 230.000, 126.000],  # bump_4_2
  ["M9", 230.000, 130.000],  # bump_4_2
  ["M9", 230.000, 132.000],  # bump_4_2
  ["M9", 230.000, 168.000],  # bump_4_3
  ["M9", 230.000, 172.000],  # bump_4_3
  ["M9", 230.000, 176.000],  # bump_4_3
  ["M9", 230.000, 180.000],  # bump_4_3
  ["M9", 230.000, 182.000],  # bump_4_3
  ["M9", 232.000, 18.000],  # bump_4_0
  ["M9", 232.000, 22.000],  # bump_4_0
  ["M9", 232.000, 26.000],  # bump_4_0
  ["M9", 232.000, 30.000],  # bump_4_0
  ["M9", 232.000, 32.000],  # bump_4_0
  ["M9", 232.000, 68.000],  # bump_4_1
  ["M9", 232.000, 72.000],  # bump_4_1
  ["M9", 232.000, 76.000],  # bump_4_1
  ["M9", 232.000, 80.000],  # bump_4_1
  ["M9", 232.000, 82.000],  # bump_4_1
  ["M9", 232.000, 118.000],  # bump_4_2
  ["M9", 232.000, 122.000],  # bump_4_2
  ["M9", 232.000, 126.000],  # bump_4_2
  ["M9", 232.000, 130.000],  # bump_4_2
  ["M9", 232.000, 132.000],  # bump_4_2
  ["M9", 232.000, 168.000],  # bump_4_3
  ["M9", 232.000, 172.000],  # bump_4_3
  ["M9", 232.000, 176.000],  # bump_4_3
  ["M9", 232.000, 180.000],  # bump_4_3
  ["M9", 232.000, 182.000],  # bump_4_3
  ["M9", 318.000, 18.000],  # bump_6_0
  ["M9", 318.000, 22.000],  # bump_6_0
  ["M9", 318.000, 26.000],  # bump_6_0
  ["M9", 318.000, 30.000],  # bump_6_0
  ["M9", 318.000, 32.000],  # bump_6_0
  ["M9", 318.000, 68.000],  # bump_6_1
  ["M9", 318.000, 72.000],  # bump_6_1
  ["M9", 318.000, 76.000],  # bump_6_1
  ["M9", 318.000, 80.000],  # bump_6_1
  ["M9", 318.000, 82.000],  # bump_6_1
  ["M9", 318.000, 118.000],  # bump_6_2
  ["M9", 318.000, 122.000],  # bump_6_2
  ["M9", 318.000, 126.000],  # bump_6_2
  ["M9", 318.000, 130.000],  # bump_6_2
  ["M9", 318.000, 132.000],  # bump_6_2
  ["M9", 318.000, 168.000],  # bump_6_3
  ["M9", 318.000, 172.000],  # bump_6_3
  ["M9", 318.000, 176.000],  # bump_6_3
  ["M9", 318.000, 180.000],  # bump_6_3
  ["M9", 318.000, 182.000],  # bump_6_3
  ["M9", 320.000, 18.000],  # bump_6_0
  ["M9", 320.000, 22.000],  # bump_6_0
  ["M9", 320.000, 26.000],  # bump_6_0
  ["M9", 320.000, 30.000],  # bump_6_0
  ["M9", 320.000, 32.000],  # bump_6_0
  ["M9", 320.000, 68.000],  # bump_6_1
  ["M9", 320.000, 72.000],  # bump_6_1
  ["M9", 320.000, 76.000],  # bump_6_1
  ["M9", 320.000, 80.000],  # bump_6_1
  ["M9", 320.000, 82.000],  # bump_6_1
  ["M9", 320.000, 118.000],  # bump_6_2
  ["M9", 320.000, 122.000],  # bump_6_2
  ["M9", 320.000, 126.000],  # bump_6_2
  ["M9", 320.000, 130.000],  # bump_6_2
  ["M9", 320.000, 132.000],  # bump_6_2
  ["M9", 320.000, 168.000],  # bump_6_3
  ["M9", 320.000, 172.000],  # bump_6_3
  ["M9", 320.000, 176.000],  # bump_6_3
  ["M9", 320.000, 180.000],  # bump_6_3
  ["M9", 320.000, 182.000],  # bump_6_3
  ["M9", 324.000, 18.000],  # bump_6_0
  ["M9", 324.000, 22.000],  # bump_6_0
  ["M9", 324.000, 26.000],  # bump_6_0
  ["M9", 324.000, 30.000],  # bump_6_0
  ["M9", 324.000, 32.000],  # bump_6_0
  ["M9", 324.000, 68.000],  # bump_6_1
  ["M9", 324.000, 72.000],  # bump_6_1
  ["M9", 324.000, 76.000],  # bump_6_1
  ["M9", 324.000, 80.000],  # bump_6_1
  ["M9", 324.000, 82.000],  # bump_6_1
  ["M9", 324.000, 118.000],  # bump_6_2
  ["M9", 324.000, 122.000],  # bump_6_2
  ["M9", 324.000, 126.000],  # bump_6_2
  ["M9", 324.000, 130.000],  # bump_6_2
  ["M9", 324.000, 132.000],  # bump_6_2
  ["M9", 324.000, 168.000],  # bump_6_3
  ["M9", 324.000, 172.000],  # bump_6_3
  ["M9", 324.000, 176.000],  # bump_6_3
  ["M9", 324.000, 180.000],  # bump_6_3
  ["M9", 324.000, 182.000],  # bump_6_3
  ["M9", 326.000, 18.000],  # bump_6_0
  ["M9", 326.000, 22.000],  # bump_6_0
  ["M9", 326.000, 26.000],  # bump_6_0
  ["M9", 326.000, 30.000],  # bump_6_0
  ["M9", 326.000, 32.000],  # bump_6_0
  ["M9", 326.000, 68.000],  # bump_6_1
  ["M9", 326.000, 72.000],  # bump_6_1
  ["M9", 326.000, 76.000],  # bump_6_1
  ["M9", 326.000, 80.000],  # bump_6_1
  ["M9", 326.000, 82.000],  # bump_6_1
  ["M9", 326.000, 118.000],  # bump_6_2
  ["M9", 326.000, 122.000],  # bump_6_2
  ["M9", 326.000, 126.000],  # bump_6_2
  ["M9", 326.000, 130.000],  # bump_6_2
  ["M9", 326.000, 132.000],  # bump_6_2
  ["M9", 326.000, 168.000],  # bump_6_3
  ["M9", 326.000, 172.000],  # bump_6_3
  ["M9", 326.000, 176.000],  # bump_6_3
  ["M9", 326.000, 180.000],  # bump_6_3
  ["M9", 326.000, 182.000],  # bump_6_3
  ["M9", 330.000, 18.000],  # bump_6_0
  ["M9", 330.000, 22.000],  # bump_6_0
  ["M9", 330.000, 26.000],  # bump_6_0
  ["M9", 330.000, 30.000],  # bump_6_0
  ["M9", 330.000, 32.000],  # bump_6_0
  ["M9", 330.000, 68.000],  # bump_6_1
  ["M9", 330.000, 72.000],  # bump_6_1
  ["M9", 330.000, 76.000],  # bump_6_1
  ["M9", 330.000, 80.000],  # bump_6_1
  ["M9", 330.000, 82.000],  # bump_6_1
  ["M9", 330.000, 118.000],  # bump_6_2
  ["M9", 330.000, 122.000],  # bump_6_2
  ["M9", 330.000, 126.000],  # bump_6_2
  ["M9", 330.000, 130.000],  # bump_6_2
  ["M9", 330.000, 132.000],  # bump_6_2
  ["M9", 330.000, 168.000],  # bump_6_3
  ["M9", 330.000, 172.000],  # bump_6_3
  ["M9", 330.000, 176.000],  # bump_6_3
  ["M9", 330.000, 180.000],  # bump_6_3
  ["M9", 330.000, 182.000],  # bump_6_3
  ["M9", 332.000, 18.000],  # bump_6_0
  ["M9", 332.000, 22.000],  # bump_6_0
  ["M9", 332.000, 26.000],  # bump_6_0
  ["M9", 332.000, 30.000],  # bump_6_0
  ["M9", 332.000, 32.000],  # bump_6_0
  ["M9", 332.000, 68.000],  # bump_6_1
  ["M9", 332.000, 72.000],  # bump_6_1
  ["M9", 332.000, 76.000],  # bump_6_1
  ["M9", 332.000, 80.000],  # bump_6_1
  ["M9", 332.000, 82.000],  # bump_6_1
  ["M9", 332.000, 118.000],  # bump_6_2
  ["M9", 332.000, 122.000],  # bump_6_2
  ["M9", 332.000, 126.000],  # bump_6_2
  ["M9", 332.000, 130.000],  # bump_6_2
  ["M9", 332.000, 132.000],  # bump_6_2
  ["M9", 332.000, 168.000],  # bump_6_3
  ["M9", 332.000, 172.000],  # bump_6_3
  ["M9", 332.000, 176.000],  # bump_6_3
  ["M9", 332.000, 180.000],  # bump_6_3
  ["M9", 332.000, 182.000],  # bump_6_3
]
sources.VSS = [
  ["M9", 68.000, 18.000],  # bump_1_0
  ["M9", 68.000, 22.000],  # bump_1_0
  ["M9", 68.000, 26.000],  # bump_1_0
  ["M9", 68.000, 30.000],  # bump_1_0
  ["M9", 68.000, 32.000],  # bump_1_0
  ["M9", 68.000, 68.000],  # bump_1_1
  ["M9", 68.000, 72.000],  # bump_1_1
  ["M9", 68.000, 76.000],  # bump_1_1
  ["M9", 68.000, 80.000],  # bump_1_1
  ["M9", 68.000, 82.000],  # bump_1_1
  ["M9", 68.000, 118.000],  # bump_1_2
  ["M9", 68.000, 122.000],  # bump_1_2
  ["M9", 68.000, 126.000],  # bump_1_2
  ["M9", 68.000, 130.000],  # bump_1_2
  ["M9", 68.000, 132.000],  # bump_1_2
  ["M9", 68.000, 168.000],  # bump_1_3
  ["M9", 68.000, 172.000],  # bump_1_3
  ["M9", 68.000, 176.000],  # bump_1_3
  ["M9", 68.000, 180.000],  # bump_1_3
  ["M9", 68.000, 182.000],  # bump_1_3
  ["M9", 70.000, 18.000],  # bump_1_0
  ["M9", 70.000, 22.000],  # bump_1_0
  ["M9", 70.000, 26.000],  # bump_1_0
  ["M9", 70.000, 30.000],  # bump_1_0
  ["M9", 70.000, 32.000],  # bump_1_0
  ["M9", 70.000, 68.000],  # bump_1_1
  ["M9", 70.000, 72.000],  # bump_1_1
  ["M9", 70.000, 76.000],  # bump_1_1
  ["M9", 70.000, 80.000],  # bump_1_1
  ["M9", 70.000, 82.000],  # bump_1_1
  ["M9", 70.000, 118.000],  # bump_1_2
  ["M9", 70.000, 122.000],  # bump_1_2
  ["M9", 70.000, 126.000],  # bump_1_2
  ["M9", 70.000, 130.000],  # bump_1_2
  ["M9", 70.000, 132.000],  # bump_1_2
  ["M9", 70.000, 168.000],  # bump_1_3
  ["M9", 70.000, 172.000],  # bump_1_3
  ["M9", 70.000, 176.000],  # bump_1_3
  ["M9", 70.000, 180.000],  # bump_1_3
  ["M9", 70.000, 182.000],  # bump_1_3
  ["M9", 74.000, 18.000],  # bump_1_0
  ["M9", 74.000, 22.000],  # bump_1_0
  ["M9", 74.000, 26.000],  # bump_1_0
  ["M9", 74.000, 30.000],  # bump_1_0
  ["M9", 74.000, 32.000],  # bump_1_0
  ["M9", 74.000, 68.000],  # bump_1_1
  ["M9", 74.000, 72.000],  # bump_1_1
  ["M9", 74.000, 76.000],  # bump_1_1
  ["M9", 74.000, 80.000],  # bump_1_1
  ["M9", 74.000, 82.000],  # bump_1_1
  ["M9", 74.000, 118.000],  # bump_1_2
  ["M9", 74.000, 122.000],  # bump_1_2
  ["M9", 74.000, 126.000],  # bump_1_2
  ["M9", 74.000, 130.000],  # bump_1_2
  ["M9", 74.000, 132.000],  # bump_1_2
  ["M9", 74.000, 168.000],  # bump_1_3
  ["M9", 74.000, 172.000],  # bump_1_3
  ["M9", 74.000, 176.000],  # bump_1_3
  ["M9", 74.000, 180.000],  # bump_1_3
  ["M9", 74.000, 182.000],  # bump_1_3
  ["M9", 76.000, 18.000],  # bump_1_0
  ["M9", 76.000, 22.000],  # bump_1_0
  ["M9", 76.000, 26.000],  # bump_1_0
  ["M9", 76.000, 30.000],  # bump_1_0
  ["M9", 76.000, 32.000],  # bump_1_0
  ["M9", 76.000, 68.000],  # bump_1_1
  ["M9", 76.000, 72.000],  # bump_1_1
  ["M9", 76.000, 76.000],  # bump_1_1
  ["M9", 76.000, 80.000],  # bump_1_1
  ["M9", 76.000, 82.000],  # bump_1_1
  ["M9", 76.000, 118.000],  # bump_1_2
  ["M9", 76.000, 122.000],  # bump_1_2
  ["M9", 76.000, 126.000],  # bump_1_2
  ["M9", 76.000, 130.000],  # bump_1_2
  ["M9", 76.000, 132.000],  # bump_1_2
  ["M9", 76.000, 168.000],  # bump_1_3
  ["M9", 76.000, 172.000],  # bump_1_3
  ["M9", 76.000, 176.000],  # bump_1_3
  ["M9", 76.000, 180.000],  # bump_1_3
  ["M9", 76.000, 182.000],  # bump_1_3
  ["M9", 80.000, 18.000],  # bump_1_0
  ["M9", 80.000, 22.000],  # bump_1_0
  ["M9", 80.000, 26.000],  # bump_1_0
  ["M9", 80.000, 30.000],  # bump_1_0
  ["M9", 80.000, 32.000],  # bump_1_0
  ["M9", 80.000, 68.000],  # bump_1_1
  ["M9", 80.000, 72.000],  # bump_1_1
  ["M9", 80.000, 76.000],  # bump_1_1
  ["M9", 80.000, 80.000],  # bump_1_1
  ["M9", 80.000, 82.000],  # bump_1_1
  ["M9", 80.000, 118.000],  # bump_1_2
  ["M9", 80.000, 122.000],  # bump_1_2
  ["M9", 80.000, 126.000],  # bump_1_2
  ["M9", 80.000, 130.000],  # bump_1_2
  ["M9", 80.000, 132.000],  # bump_1_2
  ["M9", 80.000, 168.000],  # bump_1_3
  ["M9", 80.000, 172.000],  # bump_1_3
  ["M9", 80.000, 176.000],  # bump_1_3
  ["M9", 80.000, 180.000],  # bump_1_3
  ["M9", 80.000, 182.000],  # bump_1_3
  ["M9", 82.000, 18.000],  # bump_1_0
  ["M9", 82.000, 22.000],  # bump_1_0
  ["M9", 82.000, 26.000],  # bump_1_0
  ["M9", 82.000, 30.000],  # bump_1_0
  ["M9", 82.000, 32.000],  # bump_1_0
  ["M9", 82.000, 68.000],  # bump_1_1
  ["M9", 82.000, 72.000],  # bump_1_1
  ["M9", 82.000, 76.000],  # bump_1_1
  ["M9", 82.000, 80.000],  # bump_1_1
  ["M9", 82.000, 82.000],  # bump_1_1
  ["M9", 82.000, 118.000],  # bump_1_2
  ["M9", 82.000, 122.000],  # bump_1_2
  ["M9", 82.000, 126.000],  # bump_1_2
  ["M9", 82.000, 130.000],  # bump_1_2
  ["M9", 82.000, 132.000],  # bump_1_2
  ["M9", 82.000, 168.000],  # bump_1_3
  ["M9", 82.000, 172.000],  # bump_1_3
  ["M9", 82.000, 176.000],  # bump_1_3
  ["M9", 82.000, 180.000],  # bump_1_3
  ["M9", 82.000, 182.000],  # bump_1_3
  ["M9", 168.000, 18.000],  # bump_3_0
  ["M9", 168.000, 22.000],  # bump_3_0
  ["M9", 168.000, 26.000],  # bump_3_0
  ["M9", 168.000, 30.000],  # bump_3_0
  ["M9", 168.000, 32.000],  # bump_3_0
  ["M9", 168.000, 68.000],  # bump_3_1
  ["M9", 168.000, 72.000],  # bump_3_1
  ["M9", 168.000, 76.000],  # bump_3_1
  ["M9", 168.000, 80.000],  # bump_3_1
  ["M9", 168.000, 82.000],  # bump_3_1
  ["M9", 168.000, 118.000],  # bump_3_2
  ["M9", 168.000, 122.000],  # bump_3_2
  ["M9", 168.000, 126.000],  # bump_3_2
  ["M9", 168.000, 130.000],  # bump_3_2
  ["M9", 168.000, 132.000],  # bump_3_2
  ["M9", 168.000, 168.000],  # bump_3_3
  ["M9", 168.000, 172.000],  # bump_3_3
  ["M9", 168.000, 176.000],  # bump_3_3
  ["M9", 168.000, 180.000],  # bump_3_3
  ["M9", 168.000, 182.000],  # bump_3_3
  ["M9", 170.000, 18.000],  # bump_3_0
  ["M9", 170.000, 22.000],  # bump_3_0
  ["M9", 170.000, 26.000],  # bump_3_0
  ["M9", 170.000, 30.000],  # bump_3_0
  ["M9", 170.000, 32.000],  # bump_3_0
  ["M9", 170.000, 68.000],  # bump_3_1
  ["M9", 170.000, 72.000],  # bump_3_1
  ["M9", 170.000, 76.000],  # bump_3_1
  ["M9", 170.000, 80.000],  # bump_3_1
  ["M9", 170.000, 82.000],  # bump_3_1
  ["M9", 170.000, 118.000],  # bump_3_2
  ["M9", 170.000, 122.000],  # bump_3_2
  ["M9", 170.000, 126.000],  # bump_3_2
  ["M9", 170.000, 130.000],  # bump_3_2
  ["M9", 170.000, 132.000],  # bump_3_2
  ["M9", 170.000, 168.000],  # bump_3_3
  ["M9", 170.000, 172.000],  # bump_3_3
  ["M9", 170.000, 176.000],  # bump_3_3
  ["M9", 170.000, 180.000],  # bump_3_3
  ["M9", 170.000, 182.000],  # bump_3_3
  ["M9", 174.000, 18.000],  # bump_3_0
  ["M9", 174.000, 22.000],  # bump_3_0
  ["M9", 174.000, 26.000],  # bump_3_0
  ["M9", 174.000, 30.000],  # bump_3_0
  ["M9", 174.000, 32.000],  # bump_3_0
  ["M9", 174.000, 68.000],  # bump_3_1
  ["M9", 174.000, 72.000],  # bump_3_1
  ["M9", 174.000, 76.000],  # bump_3_1
  ["M9", 174.000, 80.000],  # bump_3_1
  ["M9", 174.000, 82.000],  # bump_3_1
  ["M9", 174.000, 118.000],  # bump_3_2
  ["M9", 174.000, 122.000],  # bump_3_2
  ["M9", 174.000, 126.000],  # bump_3_2
  ["M9", 174.000, 130.000],  # bump_3_2
  ["M9", 174.000, 132.000],  # bump_3_2
  ["M9", 174.000, 168.000],  # bump_3_3
  ["M9", 174.000, 172.000],  # bump_3_3
  ["M9", 174.000, 176.000],  # bump_3_3
  ["M9", 174.000, 180.000],  # bump_3_3
  ["M9", 174.000, 182.000],  # bump_3_3
  ["M9", 176.000, 18.000],  # bump_3_0
  ["M9", 176.000, 22.000],  # bump_3_0
  ["M9", 176.000, 26.000],  # bump_3_0
  ["M9", 176.000, 30.000],  # bump_3_0
  ["M9", 176.000, 32.000],  # bump_3_0
  ["M9", 176.000, 68.000],  # bump_3_1
  ["M9", 176.000, 72.000],  # bump_3_1
  ["M9", 176.000, 76.000],  # bump_3_1
  ["M9", 176.000, 80.000],  # bump_3_1
  ["M9", 176.000, 82.000],  # bump_3_1
  ["M9", 176.000, 118.000],  # bump_3_2
  ["M9", 176.000, 122.000],  # bump_3_2
  ["M9", 176.000, 126.000],  # bump_3_2
  ["M9", 176.000, 130.000],  # bump_3_2
  ["M9", 176.000, 132.000],  # bump_3_2
  ["M9", 176.000, 168.000],  # bump_3_3
  ["M9", 176.000, 172.000],  # bump_3_3
  ["M9", 176.000, 176.000],  # bump_3_3
  ["M9", 176.000, 180.000],  # bump_3_3
  ["M9", 176.000, 182.000],  # bump_3_3
  ["M9", 180.000, 18.000],  # bump_3_0
  ["M9", 180.000, 22.000],  # bump_3_0
  ["M9", 180.000, 26.000],  # bump_3_0
  ["M9", 180.000, 30.000],  # bump_3_0
  ["M9", 180.000, 32.000],  # bump_3_0
  ["M9", 180.000, 68.000],  # bump_3_1
  ["M9", 180.000, 72.000],  # bump_3_1
  ["M9", 180.000, 76.000],  # bump_3_1
  ["M9", 180.000, 80.000],  # bump_3_1
  ["M9", 180.000, 82.000],  # bump_3_1
  ["M9", 180.000, 118.000],  # bump_3_2
  ["M9", 180.000, 122.000],  # bump_3_2
  ["M9", 180.000, 126.000],  # bump_3_2
  ["M9", 180.000, 130.000],  # bump_3_2
  ["M9", 180.000, 132.000],  # bump_3_2
  ["M9", 180.000, 168.000],  # bump_3_3
  ["M9", 180.000, 172.000],  # bump_3_3
  ["M9", 180.000, 176.000],  # bump_3_3
  ["M9", 180.000, 180.000],  # bump_3_3
  ["M9", 180.000, 182.000],  # bump_3_3
  ["M9", 182.000, 18.000],  # bump_3_0
  ["M9", 182.000, 22.000],  # bump_3_0
  ["M9", 182.000, 26.000],  # bump_3_0
  ["M9", 182.000, 30.000],  # bump_3_0
  ["M9", 182.000, 32.000],  # bump_3_0
  ["M9", 182.000, 68.000],  # bump_3_1
  ["M9", 182.000, 72.000],  # bump_3_1
  ["M9", 182.000, 76.000],  # bump_3_1
  ["M9", 182.000, 80.000],  # bump_3_1
  ["M9", 182.000, 82.000],  # bump_3_1
  ["M9", 182.000, 118.000],  # bump_3_2
  ["M9", 182.000, 122.000],  # bump_3_2
  ["M9", 182.000, 126.000],  # bump_3_2
  ["M9", 182.000, 130.000],  # bump_3_2
  ["M9", 182.000, 132.000],  # bump_3_2
  ["M9", 182.000, 168.000],  # bump_3_3
  ["M9", 182.000, 172.000],  # bump_3_3
  ["M9", 182.000, 176.000],  # bump_3_3
  ["M9", 182.000, 180.000],  # bump_3_3
  ["M9", 182.000, 182.000],  # bump_3_3
  ["M9", 268.000, 18.000],  # bump_5_0
  ["M9", 268.000, 22.000],  # bump_5_0
  ["M9", 268.000, 26.000],  # bump_5_0
  ["M9", 268.000, 30.000],  # bump_5_0
  ["M9", 268.000, 32.000],  # bump_5_0
  ["M9", 268.000, 68.000],  # bump_5_1
  ["M9", 268.000, 72.000],  # bump_5_1
  ["M9", 268.000, 76.000],  # bump_5_1
  ["M9", 268.000, 80.000],  # bump_5_1
  ["M9", 268.000, 82.000],  # bump_5_1
  ["M9", 268.000, 118.000],  # bump_5_2
  ["M9", 268.000, 122.000],  # bump_5_2
  ["M9", 268.000, 126.000],  # bump_5_2
  ["M9", 268.000, 130.000],  # bump_5_2
  ["M9", 268.000, 132.000],  # bump_5_2
  ["M9", 268.000, 168.000],  # bump_5_3
  ["M9", 268.000, 172.000],  # bump_5_3
  ["M9", 268.000, 176.000],  # bump_5_3
  ["M9", 268.000, 180.000],  # bump_5_3
  ["M9", 268.000, 182.000],  # bump_5_3
  ["M9", 270.000, 18.000],  # bump_5_0
  ["M9", 270.000, 22.000],  # bump_5_0
  ["M9", 270.000, 26.000],  # bump_5_0
  ["M9", 270.000, 30.000],  # bump_5_0
  ["M9", 270.000, 32.000],  # bump_5_0
  ["M9", 270.000, 68.000],  # bump_5_1
  ["M9", 270.000, 72.000],  # bump_5_1
  ["M9", 270.000, 76.000],  # bump_5_1
  ["M9", 270.000, 80.000],  # bump_5_1
  ["M9", 270.000, 82.000],  # bump_5_1
  ["M9", 270.000, 118.000],  # bump_5_2
  ["M9", 270.000, 122.000],  # bump_5_2
  ["M9", 270.000, 126.000],  # bump_5_2
  ["M9", 270.000, 130.000],  # bump_5_2
  ["M9", 270.000, 132.000],  # bump_5_2
  ["M9", 270.000, 168.000],  # bump_5_3
  ["M9", 270.000, 172.000],  # bump_5_3
  ["M9", 270.000, 176.000],  # bump_5_3
  ["M9", 270.000, 180.000],  # bump_5_3
  ["M9", 270.000, 182.000],  # bump_5_3
  ["M9", 274.000, 18.000],  # bump_5_0
  ["M9", 274.000, 22.000],  # bump_5_0
  ["M9", 274.000, 26.000],  # bump_5_0
  ["M9", 274.000, 30.000],  # bump_5_0
  ["M9", 274.000, 32.000],  # bump_5_0
  ["M9", 274.000, 68.000],  # bump_5_1
  ["M9", 274.000, 72.000],  # bump_5_1
  ["M9", 274.000, 76.000],  # bump_5_1
  ["M9", 274.000, 80.000],  # bump_5_1
  ["M9", 274.000, 82.000],  # bump_5_1
  ["M9", 274.000, 118.000],  # bump_5_2
  ["M9", 274.000, 122.000],  # bump_5_2
  ["M9", 274.000, 126.000],  # bump_5_2
  ["M9", 274.000, 130.000],  # bump_5_2
  ["M9", 274.000, 132.000],  # bump_5_2
  ["M9", 274.000, 168.000],  # bump_5_3
  ["M9", 274.000, 172.000],  # bump_5_3
  ["M9", 274.000, 176.000],  # bump_5_3
  ["M9", 274.000, 180.000],  # bump_5_3
  ["M9", 274.000, 182.000],  # bump_5_3
  ["M9", 276.000, 18.000],  # bump_5_0
  ["M9", 276.000, 22.000],  # bump_5_0
  ["M9", 276.000, 26.000],  # bump_5_0
  ["M9", 276.000, 30.000],  # bump_5_0
  ["M9", 276.000, 32.000],  # bump_5_0
  ["M9", 276.000, 68.000],  # bump_5_1
  ["M9", 276.000, 72.000],  # bump_5_1
  ["M9", 276.000, 76.000],  # bump_5_1
  ["M9", 276.000, 80.000],  # bump_5_1
  ["M9", 276.000, 82.000],  # bump_5_1
  ["M9", 276.000, 118.000],  # bump_5_2
  ["M9", 276.000, 122.000],  # bump_5_2
  ["M9", 276.000, 126.000],  # bump_5_2
  ["M9", 276.000, 130.000],  # bump_5_2
  ["M9", 276.000, 132.000],  # bump_5_2
  ["M9", 276.000, 168.000],  # bump_5_3
  ["M9", 276.000, 172.000],  # bump_5_3
  ["M9", 276.000, 176.000],  # bump_5_3
  ["M9", 276.000, 180.000],  # bump_5_3
  ["M9", 276.000, 182.000],  # bump_5_3
  ["M9", 280.000, 18.000],  # bump_5_0
  ["M9", 280.000, 22.000],  # bump_5_0
  ["M9", 280.000, 26.000],  # bump_5_0
  ["M9", 280.000, 30.000],  # bump_5_0
  ["M9", 280.000, 32.000],  # bump_5_0
  ["M9", 280.000, 68.000],  # bump_5_1
  ["M9", 280.000, 72.000],  # bump_5_1
  ["M9", 280.000, 76.000],  # bump_5_1
  ["M9", 280.000, 80.000],  # bump_5_1
  ["M9", 280.000, 82.000],  # bump_5_1
  ["M9", 280.000, 118.000],  # bump_5_2
  ["M9", 280.000, 122.000],  # bump_5_2
  ["M9", 280.000, 126.000],  # bump_5_2
  ["M9", 280.000, 130.000],  # bump_5_2
  ["M9", 280.000, 132.000],  # bump_5_2
  ["M9", 280.000, 168.000],  # bump_5_3
  ["M9", 280.000, 172.000],  # bump_5_3
  ["M9", 280.000, 176.000],  # bump_5_3
  ["M9", 280.000, 180.000],  # bump_5_3
  ["M9", 280.000, 182.000],  # bump_5_3
  ["M9", 282.000, 18.000],  # bump_5_0
  ["M9", 282.000, 22.000],  # bump_5_0
  ["M9", 282.000, 26.000],  # bump_5_0
  ["M9", 282.000, 30.000],  # bump_5_0
  ["M9", 282.000, 32.000],  # bump_5_0
  ["M9", 282.000, 68.000],  # bump_5_1
  ["M9", 282.000, 72.000],  # bump_5_1
  ["M9", 282.000, 76.000],  # bump_5_1
  ["M9", 282.000, 80.000],  # bump_5_1
  ["M9", 282.000, 82.000],  # bump_5_1
  ["M9", 282.000, 118.000],  # bump_5_2
  ["M9", 282.000, 122.000],  # bump_5_2
  ["M9", 282.000, 126.000],  # bump_5_2
  ["M9", 282.000, 130.000],  # bump_5_2
  ["M9", 282.000, 132.000],  # bump_5_2
  ["M9", 282.000, 168.000],  # bump_5_3
  ["M9", 282.000, 172.000],  # bump_5_3
  ["M9", 282.000, 176.000],  # bump_5_3
  ["M9", 282.000, 180.000],  # bump_5_3
  ["M9", 282.000, 182.000],  # bump_5_3
]
