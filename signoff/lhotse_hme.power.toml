# Written by flow/bump_sources.py from the bump cells of build/flow/results/asap7/lhotse_hme/base/3_place.odb.
[power]
sources.VDD = [
  ["M9", 19.000, 17.000],  # bump_0_0
  ["M9", 19.000, 21.000],  # bump_0_0
  ["M9", 19.000, 25.000],  # bump_0_0
  ["M9", 19.000, 29.000],  # bump_0_0
  ["M9", 19.000, 33.000],  # bump_0_0
  ["M9", 19.000, 67.000],  # bump_0_1
  ["M9", 19.000, 71.000],  # bump_0_1
  ["M9", 19.000, 75.000],  # bump_0_1
  ["M9", 19.000, 79.000],  # bump_0_1
  ["M9", 19.000, 83.000],  # bump_0_1
  ["M9", 19.000, 117.000],  # bump_0_2
  ["M9", 19.000, 121.000],  # bump_0_2
  ["M9", 19.000, 125.000],  # bump_0_2
  ["M9", 19.000, 129.000],  # bump_0_2
  ["M9", 19.000, 133.000],  # bump_0_2
  ["M9", 19.000, 167.000],  # bump_0_3
  ["M9", 19.000, 171.000],  # bump_0_3
  ["M9", 19.000, 175.000],  # bump_0_3
  ["M9", 19.000, 179.000],  # bump_0_3
  ["M9", 19.000, 183.000],  # bump_0_3
  ["M9", 23.000, 17.000],  # bump_0_0
  ["M9", 23.000, 21.000],  # bump_0_0
  ["M9", 23.000, 25.000],  # bump_0_0
  ["M9", 23.000, 29.000],  # bump_0_0
  ["M9", 23.000, 33.000],  # bump_0_0
  ["M9", 23.000, 67.000],  # bump_0_1
  ["M9", 23.000, 71.000],  # bump_0_1
  ["M9", 23.000, 75.000],  # bump_0_1
  ["M9", 23.000, 79.000],  # bump_0_1
  ["M9", 23.000, 83.000],  # bump_0_1
  ["M9", 23.000, 117.000],  # bump_0_2
  ["M9", 23.000, 121.000],  # bump_0_2
  ["M9", 23.000, 125.000],  # bump_0_2
  ["M9", 23.000, 129.000],  # bump_0_2
  ["M9", 23.000, 133.000],  # bump_0_2
  ["M9", 23.000, 167.000],  # bump_0_3
  ["M9", 23.000, 171.000],  # bump_0_3
  ["M9", 23.000, 175.000],  # bump_0_3
  ["M9", 23.000, 179.000],  # bump_0_3
  ["M9", 23.000, 183.000],  # bump_0_3
  ["M9", 27.000, 17.000],  # bump_0_0
  ["M9", 27.000, 21.000],  # bump_0_0
  ["M9", 27.000, 25.000],  # bump_0_0
  ["M9", 27.000, 29.000],  # bump_0_0
  ["M9", 27.000, 33.000],  # bump_0_0
  ["M9", 27.000, 67.000],  # bump_0_1
  ["M9", 27.000, 71.000],  # bump_0_1
  ["M9", 27.000, 75.000],  # bump_0_1
  ["M9", 27.000, 79.000],  # bump_0_1
  ["M9", 27.000, 83.000],  # bump_0_1
  ["M9", 27.000, 117.000],  # bump_0_2
  ["M9", 27.000, 121.000],  # bump_0_2
  ["M9", 27.000, 125.000],  # bump_0_2
  ["M9", 27.000, 129.000],  # bump_0_2
  ["M9", 27.000, 133.000],  # bump_0_2
  ["M9", 27.000, 167.000],  # bump_0_3
  ["M9", 27.000, 171.000],  # bump_0_3
  ["M9", 27.000, 175.000],  # bump_0_3
  ["M9", 27.000, 179.000],  # bump_0_3
  ["M9", 27.000, 183.000],  # bump_0_3
  ["M9", 31.000, 17.000],  # bump_0_0
  ["M9", 31.000, 21.000],  # bump_0_0
  ["M9", 31.000, 25.000],  # bump_0_0
  ["M9", 31.000, 29.000],  # bump_0_0
  ["M9", 31.000, 33.000],  # bump_0_0
  ["M9", 31.000, 67.000],  # bump_0_1
  ["M9", 31.000, 71.000],  # bump_0_1
  ["M9", 31.000, 75.000],  # bump_0_1
  ["M9", 31.000, 79.000],  # bump_0_1
  ["M9", 31.000, 83.000],  # bump_0_1
  ["M9", 31.000, 117.000],  # bump_0_2
  ["M9", 31.000, 121.000],  # bump_0_2
  ["M9", 31.000, 125.000],  # bump_0_2
  ["M9", 31.000, 129.000],  # bump_0_2
  ["M9", 31.000, 133.000],  # bump_0_2
  ["M9", 31.000, 167.000],  # bump_0_3
  ["M9", 31.000, 171.000],  # bump_0_3
  ["M9", 31.000, 175.000],  # bump_0_3
  ["M9", 31.000, 179.000],  # bump_0_3
  ["M9", 31.000, 183.000],  # bump_0_3
  ["M9", 119.000, 17.000],  # bump_2_0
  ["M9", 119.000, 21.000],  # bump_2_0
  ["M9", 119.000, 25.000],  # bump_2_0
  ["M9", 119.000, 29.000],  # bump_2_0
  ["M9", 119.000, 33.000],  # bump_2_0
  ["M9", 119.000, 67.000],  # bump_2_1
  ["M9", 119.000, 71.000],  # bump_2_1
  ["M9", 119.000, 75.000],  # bump_2_1
  ["M9", 119.000, 79.000],  # bump_2_1
  ["M9", 119.000, 83.000],  # bump_2_1
  ["M9", 119.000, 117.000],  # bump_2_2
  ["M9", 119.000, 121.000],  # bump_2_2
  ["M9", 119.000, 125.000],  # bump_2_2
  ["M9", 119.000, 129.000],  # bump_2_2
  ["M9", 119.000, 133.000],  # bump_2_2
  ["M9", 119.000, 167.000],  # bump_2_3
  ["M9", 119.000, 171.000],  # bump_2_3
  ["M9", 119.000, 175.000],  # bump_2_3
  ["M9", 119.000, 179.000],  # bump_2_3
  ["M9", 119.000, 183.000],  # bump_2_3
  ["M9", 123.000, 17.000],  # bump_2_0
  ["M9", 123.000, 21.000],  # bump_2_0
  ["M9", 123.000, 25.000],  # bump_2_0
  ["M9", 123.000, 29.000],  # bump_2_0
  ["M9", 123.000, 33.000],  # bump_2_0
  ["M9", 123.000, 67.000],  # bump_2_1
  ["M9", 123.000, 71.000],  # bump_2_1
  ["M9", 123.000, 75.000],  # bump_2_1
  ["M9", 123.000, 79.000],  # bump_2_1
  ["M9", 123.000, 83.000],  # bump_2_1
  ["M9", 123.000, 117.000],  # bump_2_2
  ["M9", 123.000, 121.000],  # bump_2_2
  ["M9", 123.000, 125.000],  # bump_2_2
  ["M9", 123.000, 129.000],  # bump_2_2
  ["M9", 123.000, 133.000],  # bump_2_2
  ["M9", 123.000, 167.000],  # bump_2_3
  ["M9", 123.000, 171.000],  # bump_2_3
  ["M9", 123.000, 175.000],  # bump_2_3
  ["M9", 123.000, 179.000],  # bump_2_3
  ["M9", 123.000, 183.000],  # bump_2_3
  ["M9", 127.000, 17.000],  # bump_2_0
  ["M9", 127.000, 21.000],  # bump_2_0
  ["M9", 127.000, 25.000],  # bump_2_0
  ["M9", 127.000, 29.000],  # bump_2_0
  ["M9", 127.000, 33.000],  # bump_2_0
  ["M9", 127.000, 67.000],  # bump_2_1
  ["M9", 127.000, 71.000],  # bump_2_1
  ["M9", 127.000, 75.000],  # bump_2_1
  ["M9", 127.000, 79.000],  # bump_2_1
  ["M9", 127.000, 83.000],  # bump_2_1
  ["M9", 127.000, 117.000],  # bump_2_2
  ["M9", 127.000, 121.000],  # bump_2_2
  ["M9", 127.000, 125.000],  # bump_2_2
  ["M9", 127.000, 129.000],  # bump_2_2
  ["M9", 127.000, 133.000],  # bump_2_2
  ["M9", 127.000, 167.000],  # bump_2_3
  ["M9", 127.000, 171.000],  # bump_2_3
  ["M9", 127.000, 175.000],  # bump_2_3
  ["M9", 127.000, 179.000],  # bump_2_3
  ["M9", 127.000, 183.000],  # bump_2_3
  ["M9", 131.000, 17.000],  # bump_2_0
  ["M9", 131.000, 21.000],  # bump_2_0
  ["M9", 131.000, 25.000],  # bump_2_0
  ["M9", 131.000, 29.000],  # bump_2_0
  ["M9", 131.000, 33.000],  # bump_2_0
  ["M9", 131.000, 67.000],  # bump_2_1
  ["M9", 131.000, 71.000],  # bump_2_1
  ["M9", 131.000, 75.000],  # bump_2_1
  ["M9", 131.000, 79.000],  # bump_2_1
  ["M9", 131.000, 83.000],  # bump_2_1
  ["M9", 131.000, 117.000],  # bump_2_2
  ["M9", 131.000, 121.000],  # bump_2_2
  ["M9", 131.000, 125.000],  # bump_2_2
  ["M9", 131.000, 129.000],  # bump_2_2
  ["M9", 131.000, 133.000],  # bump_2_2
  ["M9", 131.000, 167.000],  # bump_2_3
  ["M9", 131.000, 171.000],  # bump_2_3
  ["M9", 131.000, 175.000],  # bump_2_3
  ["M9", 131.000, 179.000],  # bump_2_3
  ["M9", 131.000, 183.000],  # bump_2_3
  ["M9", 219.000, 17.000],  # bump_4_0
  ["M9", 219.000, 21.000],  # bump_4_0
  ["M9", 219.000, 25.000],  # bump_4_0
  ["M9", 219.000, 29.000],  # bump_4_0
  ["M9", 219.000, 33.000],  # bump_4_0
  ["M9", 219.000, 67.000],  # bump_4_1
  ["M9", 219.000, 71.000],  # bump_4_1
  ["M9", 219.000, 75.000],  # bump_4_1
  ["M9", 219.000, 79.000],  # bump_4_1
  ["M9", 219.000, 83.000],  # bump_4_1
  ["M9", 219.000, 117.000],  # bump_4_2
  ["M9", 219.000, 121.000],  # bump_4_2
  ["M9", 219.000, 125.000],  # bump_4_2
  ["M9", 219.000, 129.000],  # bump_4_2
  ["M9", 219.000, 133.000],  # bump_4_2
  ["M9", 219.000, 167.000],  # bump_4_3
  ["M9", 219.000, 171.000],  # bump_4_3
  ["M9", 219.000, 175.000],  # bump_4_3
  ["M9", 219.000, 179.000],  # bump_4_3
  ["M9", 219.000, 183.000],  # bump_4_3
  ["M9", 223.000, 17.000],  # bump_4_0
  ["M9", 223.000, 21.000],  # bump_4_0
  ["M9", 223.000, 25.000],  # bump_4_0
  ["M9", 223.000, 29.000],  # bump_4_0
  ["M9", 223.000, 33.000],  # bump_4_0
  ["M9", 223.000, 67.000],  # bump_4_1
  ["M9", 223.000, 71.000],  # bump_4_1
  ["M9", 223.000, 75.000],  # bump_4_1
  ["M9", 223.000, 79.000],  # bump_4_1
  ["M9", 223.000, 83.000],  # bump_4_1
  ["M9", 223.000, 117.000],  # bump_4_2
  ["M9", 223.000, 121.000],  # bump_4_2
  ["M9", 223.000, 125.000],  # bump_4_2
  ["M9", 223.000, 129.000],  # bump_4_2
  ["M9", 223.000, 133.000],  # bump_4_2
  ["M9", 223.000, 167.000],  # bump_4_3
  ["M9", 223.000, 171.000],  # bump_4_3
  ["M9", 223.000, 175.000],  # bump_4_3
  ["M9", 223.000, 179.000],  # bump_4_3
  ["M9", 223.000, 183.000],  # bump_4_3
  ["M9", 227.000, 17.000],  # bump_4_0
  ["M9", 227.000, 21.000],  # bump_4_0
  ["M9", 227.000, 25.000],  # bump_4_0
  ["M9", 227.000, 29.000],  # bump_4_0
  ["M9", 227.000, 33.000],  # bump_4_0
  ["M9", 227.000, 67.000],  # bump_4_1
  ["M9", 227.000, 71.000],  # bump_4_1
  ["M9", 227.000, 75.000],  # bump_4_1
  ["M9", 227.000, 79.000],  # bump_4_1
  ["M9", 227.000, 83.000],  # bump_4_1
  ["M9", 227.000, 117.000],  # bump_4_2
  ["M9", 227.000, 121.000],  # bump_4_2
  ["M9", 227.000, 125.000],  # bump_4_2
  ["M9", 227.000, 129.000],  # bump_4_2
  ["M9", 227.000, 133.000],  # bump_4_2
  ["M9", 227.000, 167.000],  # bump_4_3
  ["M9", 227.000, 171.000],  # bump_4_3
  ["M9", 227.000, 175.000],  # bump_4_3
  ["M9", 227.000, 179.000],  # bump_4_3
  ["M9", 227.000, 183.000],  # bump_4_3
  ["M9", 231.000, 17.000],  # bump_4_0
  ["M9", 231.000, 21.000],  # bump_4_0
  ["M9", 231.000, 25.000],  # bump_4_0
  ["M9", 231.000, 29.000],  # bump_4_0
  ["M9", 231.000, 33.000],  # bump_4_0
  ["M9", 231.000, 67.000],  # bump_4_1
  ["M9", 231.000, 71.000],  # bump_4_1
  ["M9", 231.000, 75.000],  # bump_4_1
  ["M9", 231.000, 79.000],  # bump_4_1
  ["M9", 231.000, 83.000],  # bump_4_1
  ["M9", 231.000, 117.000],  # bump_4_2
  ["M9", 231.000, 121.000],  # bump_4_2
  ["M9", 231.000, 125.000],  # bump_4_2
  ["M9", 231.000, 129.000],  # bump_4_2
  ["M9", 231.000, 133.000],  # bump_4_2
  ["M9", 231.000, 167.000],  # bump_4_3
  ["M9", 231.000, 171.000],  # bump_4_3
  ["M9", 231.000, 175.000],  # bump_4_3
  ["M9", 231.000, 179.000],  # bump_4_3
  ["M9", 231.000, 183.000],  # bump_4_3
  ["M9", 319.000, 17.000],  # bump_6_0
  ["M9", 319.000, 21.000],  # bump_6_0
  ["M9", 319.000, 25.000],  # bump_6_0
  ["M9", 319.000, 29.000],  # bump_6_0
  ["M9", 319.000, 33.000],  # bump_6_0
  ["M9", 319.000, 67.000],  # bump_6_1
  ["M9", 319.000, 71.000],  # bump_6_1
  ["M9", 319.000, 75.000],  # bump_6_1
  ["M9", 319.000, 79.000],  # bump_6_1
  ["M9", 319.000, 83.000],  # bump_6_1
  ["M9", 319.000, 117.000],  # bump_6_2
  ["M9", 319.000, 121.000],  # bump_6_2
  ["M9", 319.000, 125.000],  # bump_6_2
  ["M9", 319.000, 129.000],  # bump_6_2
  ["M9", 319.000, 133.000],  # bump_6_2
  ["M9", 319.000, 167.000],  # bump_6_3
  ["M9", 319.000, 171.000],  # bump_6_3
  ["M9", 319.000, 175.000],  # bump_6_3
  ["M9", 319.000, 179.000],  # bump_6_3
  ["M9", 319.000, 183.000],  # bump_6_3
  ["M9", 323.000, 17.000],  # bump_6_0
  ["M9", 323.000, 21.000],  # bump_6_0
  ["M9", 323.000, 25.000],  # bump_6_0
  ["M9", 323.000, 29.000],  # bump_6_0
  ["M9", 323.000, 33.000],  # bump_6_0
  ["M9", 323.000, 67.000],  # bump_6_1
  ["M9", 323.000, 71.000],  # bump_6_1
  ["M9", 323.000, 75.000],  # bump_6_1
  ["M9", 323.000, 79.000],  # bump_6_1
  ["M9", 323.000, 83.000],  # bump_6_1
  ["M9", 323.000, 117.000],  # bump_6_2
  ["M9", 323.000, 121.000],  # bump_6_2
  ["M9", 323.000, 125.000],  # bump_6_2
  ["M9", 323.000, 129.000],  # bump_6_2
  ["M9", 323.000, 133.000],  # bump_6_2
  ["M9", 323.000, 167.000],  # bump_6_3
  ["M9", 323.000, 171.000],  # bump_6_3
  ["M9", 323.000, 175.000],  # bump_6_3
  ["M9", 323.000, 179.000],  # bump_6_3
  ["M9", 323.000, 183.000],  # bump_6_3
  ["M9", 327.000, 17.000],  # bump_6_0
  ["M9", 327.000, 21.000],  # bump_6_0
  ["M9", 327.000, 25.000],  # bump_6_0
  ["M9", 327.000, 29.000],  # bump_6_0
  ["M9", 327.000, 33.000],  # bump_6_0
  ["M9", 327.000, 67.000],  # bump_6_1
  ["M9", 327.000, 71.000],  # bump_6_1
  ["M9", 327.000, 75.000],  # bump_6_1
  ["M9", 327.000, 79.000],  # bump_6_1
  ["M9", 327.000, 83.000],  # bump_6_1
  ["M9", 327.000, 117.000],  # bump_6_2
  ["M9", 327.000, 121.000],  # bump_6_2
  ["M9", 327.000, 125.000],  # bump_6_2
  ["M9", 327.000, 129.000],  # bump_6_2
  ["M9", 327.000, 133.000],  # bump_6_2
  ["M9", 327.000, 167.000],  # bump_6_3
  ["M9", 327.000, 171.000],  # bump_6_3
  ["M9", 327.000, 175.000],  # bump_6_3
  ["M9", 327.000, 179.000],  # bump_6_3
  ["M9", 327.000, 183.000],  # bump_6_3
  ["M9", 331.000, 17.000],  # bump_6_0
  ["M9", 331.000, 21.000],  # bump_6_0
  ["M9", 331.000, 25.000],  # bump_6_0
  ["M9", 331.000, 29.000],  # bump_6_0
  ["M9", 331.000, 33.000],  # bump_6_0
  ["M9", 331.000, 67.000],  # bump_6_1
  ["M9", 331.000, 71.000],  # bump_6_1
  ["M9", 331.000, 75.000],  # bump_6_1
  ["M9", 331.000, 79.000],  # bump_6_1
  ["M9", 331.000, 83.000],  # bump_6_1
  ["M9", 331.000, 117.000],  # bump_6_2
  ["M9", 331.000, 121.000],  # bump_6_2
  ["M9", 331.000, 125.000],  # bump_6_2
  ["M9", 331.000, 129.000],  # bump_6_2
  ["M9", 331.000, 133.000],  # bump_6_2
  ["M9", 331.000, 167.000],  # bump_6_3
  ["M9", 331.000, 171.000],  # bump_6_3
  ["M9", 331.000, 175.000],  # bump_6_3
  ["M9", 331.000, 179.000],  # bump_6_3
  ["M9", 331.000, 183.000],  # bump_6_3
]
sources.VSS = [
  ["M9", 69.000, 17.000],  # bump_1_0
  ["M9", 69.000, 21.000],  # bump_1_0
  ["M9", 69.000, 25.000],  # bump_1_0
  ["M9", 69.000, 29.000],  # bump_1_0
  ["M9", 69.000, 33.000],  # bump_1_0
  ["M9", 69.000, 67.000],  # bump_1_1
  ["M9", 69.000, 71.000],  # bump_1_1
  ["M9", 69.000, 75.000],  # bump_1_1
  ["M9", 69.000, 79.000],  # bump_1_1
  ["M9", 69.000, 83.000],  # bump_1_1
  ["M9", 69.000, 117.000],  # bump_1_2
  ["M9", 69.000, 121.000],  # bump_1_2
  ["M9", 69.000, 125.000],  # bump_1_2
  ["M9", 69.000, 129.000],  # bump_1_2
  ["M9", 69.000, 133.000],  # bump_1_2
  ["M9", 69.000, 167.000],  # bump_1_3
  ["M9", 69.000, 171.000],  # bump_1_3
  ["M9", 69.000, 175.000],  # bump_1_3
  ["M9", 69.000, 179.000],  # bump_1_3
  ["M9", 69.000, 183.000],  # bump_1_3
  ["M9", 73.000, 17.000],  # bump_1_0
  ["M9", 73.000, 21.000],  # bump_1_0
  ["M9", 73.000, 25.000],  # bump_1_0
  ["M9", 73.000, 29.000],  # bump_1_0
  ["M9", 73.000, 33.000],  # bump_1_0
  ["M9", 73.000, 67.000],  # bump_1_1
  ["M9", 73.000, 71.000],  # bump_1_1
  ["M9", 73.000, 75.000],  # bump_1_1
  ["M9", 73.000, 79.000],  # bump_1_1
  ["M9", 73.000, 83.000],  # bump_1_1
  ["M9", 73.000, 117.000],  # bump_1_2
  ["M9", 73.000, 121.000],  # bump_1_2
  ["M9", 73.000, 125.000],  # bump_1_2
  ["M9", 73.000, 129.000],  # bump_1_2
  ["M9", 73.000, 133.000],  # bump_1_2
  ["M9", 73.000, 167.000],  # bump_1_3
  ["M9", 73.000, 171.000],  # bump_1_3
  ["M9", 73.000, 175.000],  # bump_1_3
  ["M9", 73.000, 179.000],  # bump_1_3
  ["M9", 73.000, 183.000],  # bump_1_3
  ["M9", 77.000, 17.000],  # bump_1_0
  ["M9", 77.000, 21.000],  # bump_1_0
  ["M9", 77.000, 25.000],  # bump_1_0
  ["M9", 77.000, 29.000],  # bump_1_0
  ["M9", 77.000, 33.000],  # bump_1_0
  ["M9", 77.000, 67.000],  # bump_1_1
  ["M9", 77.000, 71.000],  # bump_1_1
  ["M9", 77.000, 75.000],  # bump_1_1
  ["M9", 77.000, 79.000],  # bump_1_1
  ["M9", 77.000, 83.000],  # bump_1_1
  ["M9", 77.000, 117.000],  # bump_1_2
  ["M9", 77.000, 121.000],  # bump_1_2
  ["M9", 77.000, 125.000],  # bump_1_2
  ["M9", 77.000, 129.000],  # bump_1_2
  ["M9", 77.000, 133.000],  # bump_1_2
  ["M9", 77.000, 167.000],  # bump_1_3
  ["M9", 77.000, 171.000],  # bump_1_3
  ["M9", 77.000, 175.000],  # bump_1_3
  ["M9", 77.000, 179.000],  # bump_1_3
  ["M9", 77.000, 183.000],  # bump_1_3
  ["M9", 81.000, 17.000],  # bump_1_0
  ["M9", 81.000, 21.000],  # bump_1_0
  ["M9", 81.000, 25.000],  # bump_1_0
  ["M9", 81.000, 29.000],  # bump_1_0
  ["M9", 81.000, 33.000],  # bump_1_0
  ["M9", 81.000, 67.000],  # bump_1_1
  ["M9", 81.000, 71.000],  # bump_1_1
  ["M9", 81.000, 75.000],  # bump_1_1
  ["M9", 81.000, 79.000],  # bump_1_1
  ["M9", 81.000, 83.000],  # bump_1_1
  ["M9", 81.000, 117.000],  # bump_1_2
  ["M9", 81.000, 121.000],  # bump_1_2
  ["M9", 81.000, 125.000],  # bump_1_2
  ["M9", 81.000, 129.000],  # bump_1_2
  ["M9", 81.000, 133.000],  # bump_1_2
  ["M9", 81.000, 167.000],  # bump_1_3
  ["M9", 81.000, 171.000],  # bump_1_3
  ["M9", 81.000, 175.000],  # bump_1_3
  ["M9", 81.000, 179.000],  # bump_1_3
  ["M9", 81.000, 183.000],  # bump_1_3
  ["M9", 169.000, 17.000],  # bump_3_0
  ["M9", 169.000, 21.000],  # bump_3_0
  ["M9", 169.000, 25.000],  # bump_3_0
  ["M9", 169.000, 29.000],  # bump_3_0
  ["M9", 169.000, 33.000],  # bump_3_0
  ["M9", 169.000, 67.000],  # bump_3_1
  ["M9", 169.000, 71.000],  # bump_3_1
  ["M9", 169.000, 75.000],  # bump_3_1
  ["M9", 169.000, 79.000],  # bump_3_1
  ["M9", 169.000, 83.000],  # bump_3_1
  ["M9", 169.000, 117.000],  # bump_3_2
  ["M9", 169.000, 121.000],  # bump_3_2
  ["M9", 169.000, 125.000],  # bump_3_2
  ["M9", 169.000, 129.000],  # bump_3_2
  ["M9", 169.000, 133.000],  # bump_3_2
  ["M9", 169.000, 167.000],  # bump_3_3
  ["M9", 169.000, 171.000],  # bump_3_3
  ["M9", 169.000, 175.000],  # bump_3_3
  ["M9", 169.000, 179.000],  # bump_3_3
  ["M9", 169.000, 183.000],  # bump_3_3
  ["M9", 173.000, 17.000],  # bump_3_0
  ["M9", 173.000, 21.000],  # bump_3_0
  ["M9", 173.000, 25.000],  # bump_3_0
  ["M9", 173.000, 29.000],  # bump_3_0
  ["M9", 173.000, 33.000],  # bump_3_0
  ["M9", 173.000, 67.000],  # bump_3_1
  ["M9", 173.000, 71.000],  # bump_3_1
  ["M9", 173.000, 75.000],  # bump_3_1
  ["M9", 173.000, 79.000],  # bump_3_1
  ["M9", 173.000, 83.000],  # bump_3_1
  ["M9", 173.000, 117.000],  # bump_3_2
  ["M9", 173.000, 121.000],  # bump_3_2
  ["M9", 173.000, 125.000],  # bump_3_2
  ["M9", 173.000, 129.000],  # bump_3_2
  ["M9", 173.000, 133.000],  # bump_3_2
  ["M9", 173.000, 167.000],  # bump_3_3
  ["M9", 173.000, 171.000],  # bump_3_3
  ["M9", 173.000, 175.000],  # bump_3_3
  ["M9", 173.000, 179.000],  # bump_3_3
  ["M9", 173.000, 183.000],  # bump_3_3
  ["M9", 177.000, 17.000],  # bump_3_0
  ["M9", 177.000, 21.000],  # bump_3_0
  ["M9", 177.000, 25.000],  # bump_3_0
  ["M9", 177.000, 29.000],  # bump_3_0
  ["M9", 177.000, 33.000],  # bump_3_0
  ["M9", 177.000, 67.000],  # bump_3_1
  ["M9", 177.000, 71.000],  # bump_3_1
  ["M9", 177.000, 75.000],  # bump_3_1
  ["M9", 177.000, 79.000],  # bump_3_1
  ["M9", 177.000, 83.000],  # bump_3_1
  ["M9", 177.000, 117.000],  # bump_3_2
  ["M9", 177.000, 121.000],  # bump_3_2
  ["M9", 177.000, 125.000],  # bump_3_2
  ["M9", 177.000, 129.000],  # bump_3_2
  ["M9", 177.000, 133.000],  # bump_3_2
  ["M9", 177.000, 167.000],  # bump_3_3
  ["M9", 177.000, 171.000],  # bump_3_3
  ["M9", 177.000, 175.000],  # bump_3_3
  ["M9", 177.000, 179.000],  # bump_3_3
  ["M9", 177.000, 183.000],  # bump_3_3
  ["M9", 181.000, 17.000],  # bump_3_0
  ["M9", 181.000, 21.000],  # bump_3_0
  ["M9", 181.000, 25.000],  # bump_3_0
  ["M9", 181.000, 29.000],  # bump_3_0
  ["M9", 181.000, 33.000],  # bump_3_0
  ["M9", 181.000, 67.000],  # bump_3_1
  ["M9", 181.000, 71.000],  # bump_3_1
  ["M9", 181.000, 75.000],  # bump_3_1
  ["M9", 181.000, 79.000],  # bump_3_1
  ["M9", 181.000, 83.000],  # bump_3_1
  ["M9", 181.000, 117.000],  # bump_3_2
  ["M9", 181.000, 121.000],  # bump_3_2
  ["M9", 181.000, 125.000],  # bump_3_2
  ["M9", 181.000, 129.000],  # bump_3_2
  ["M9", 181.000, 133.000],  # bump_3_2
  ["M9", 181.000, 167.000],  # bump_3_3
  ["M9", 181.000, 171.000],  # bump_3_3
  ["M9", 181.000, 175.000],  # bump_3_3
  ["M9", 181.000, 179.000],  # bump_3_3
  ["M9", 181.000, 183.000],  # bump_3_3
  ["M9", 269.000, 17.000],  # bump_5_0
  ["M9", 269.000, 21.000],  # bump_5_0
  ["M9", 269.000, 25.000],  # bump_5_0
  ["M9", 269.000, 29.000],  # bump_5_0
  ["M9", 269.000, 33.000],  # bump_5_0
  ["M9", 269.000, 67.000],  # bump_5_1
  ["M9", 269.000, 71.000],  # bump_5_1
  ["M9", 269.000, 75.000],  # bump_5_1
  ["M9", 269.000, 79.000],  # bump_5_1
  ["M9", 269.000, 83.000],  # bump_5_1
  ["M9", 269.000, 117.000],  # bump_5_2
  ["M9", 269.000, 121.000],  # bump_5_2
  ["M9", 269.000, 125.000],  # bump_5_2
  ["M9", 269.000, 129.000],  # bump_5_2
  ["M9", 269.000, 133.000],  # bump_5_2
  ["M9", 269.000, 167.000],  # bump_5_3
  ["M9", 269.000, 171.000],  # bump_5_3
  ["M9", 269.000, 175.000],  # bump_5_3
  ["M9", 269.000, 179.000],  # bump_5_3
  ["M9", 269.000, 183.000],  # bump_5_3
  ["M9", 273.000, 17.000],  # bump_5_0
  ["M9", 273.000, 21.000],  # bump_5_0
  ["M9", 273.000, 25.000],  # bump_5_0
  ["M9", 273.000, 29.000],  # bump_5_0
  ["M9", 273.000, 33.000],  # bump_5_0
  ["M9", 273.000, 67.000],  # bump_5_1
  ["M9", 273.000, 71.000],  # bump_5_1
  ["M9", 273.000, 75.000],  # bump_5_1
  ["M9", 273.000, 79.000],  # bump_5_1
  ["M9", 273.000, 83.000],  # bump_5_1
  ["M9", 273.000, 117.000],  # bump_5_2
  ["M9", 273.000, 121.000],  # bump_5_2
  ["M9", 273.000, 125.000],  # bump_5_2
  ["M9", 273.000, 129.000],  # bump_5_2
  ["M9", 273.000, 133.000],  # bump_5_2
  ["M9", 273.000, 167.000],  # bump_5_3
  ["M9", 273.000, 171.000],  # bump_5_3
  ["M9", 273.000, 175.000],  # bump_5_3
  ["M9", 273.000, 179.000],  # bump_5_3
  ["M9", 273.000, 183.000],  # bump_5_3
  ["M9", 277.000, 17.000],  # bump_5_0
  ["M9", 277.000, 21.000],  # bump_5_0
  ["M9", 277.000, 25.000],  # bump_5_0
  ["M9", 277.000, 29.000],  # bump_5_0
  ["M9", 277.000, 33.000],  # bump_5_0
  ["M9", 277.000, 67.000],  # bump_5_1
  ["M9", 277.000, 71.000],  # bump_5_1
  ["M9", 277.000, 75.000],  # bump_5_1
  ["M9", 277.000, 79.000],  # bump_5_1
  ["M9", 277.000, 83.000],  # bump_5_1
  ["M9", 277.000, 117.000],  # bump_5_2
  ["M9", 277.000, 121.000],  # bump_5_2
  ["M9", 277.000, 125.000],  # bump_5_2
  ["M9", 277.000, 129.000],  # bump_5_2
  ["M9", 277.000, 133.000],  # bump_5_2
  ["M9", 277.000, 167.000],  # bump_5_3
  ["M9", 277.000, 171.000],  # bump_5_3
  ["M9", 277.000, 175.000],  # bump_5_3
  ["M9", 277.000, 179.000],  # bump_5_3
  ["M9", 277.000, 183.000],  # bump_5_3
  ["M9", 281.000, 17.000],  # bump_5_0
  ["M9", 281.000, 21.000],  # bump_5_0
  ["M9", 281.000, 25.000],  # bump_5_0
  ["M9", 281.000, 29.000],  # bump_5_0
  ["M9", 281.000, 33.000],  # bump_5_0
  ["M9", 281.000, 67.000],  # bump_5_1
  ["M9", 281.000, 71.000],  # bump_5_1
  ["M9", 281.000, 75.000],  # bump_5_1
  ["M9", 281.000, 79.000],  # bump_5_1
  ["M9", 281.000, 83.000],  # bump_5_1
  ["M9", 281.000, 117.000],  # bump_5_2
  ["M9", 281.000, 121.000],  # bump_5_2
  ["M9", 281.000, 125.000],  # bump_5_2
  ["M9", 281.000, 129.000],  # bump_5_2
  ["M9", 281.000, 133.000],  # bump_5_2
  ["M9", 281.000, 167.000],  # bump_5_3
  ["M9", 281.000, 171.000],  # bump_5_3
  ["M9", 281.000, 175.000],  # bump_5_3
  ["M9", 281.000, 179.000],  # bump_5_3
  ["M9", 281.000, 183.000],  # bump_5_3
]
