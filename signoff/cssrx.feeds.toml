# Generated file, do not edit. Made by
#   python3 flow/feed_points.py --def build/cssrx/final/cssrx.def --offset 0 --out signoff/cssrx.feeds.toml
# from build/cssrx/final/cssrx.def (md5 4e6402ee9692158f5133bc8bc91d2e9a).
# Straps on TopMetal2 are 10 um wide, one of each net every 200 um, with VSS 100 um above VDD.
# The first VDD strap centre lies 0 um above the die's lower edge. Only straps wholly on the die are kept.
# Each point is a crossing of a strap with a TopMetal1 stripe of its own net.
# VDD: 35 stripes, straps at y = 200, 400, 600, 800, 1000, 1200, 1400, 1600, 1800, 2000, 350 points
# VSS: 36 stripes, straps at y = 100, 300, 500, 700, 900, 1100, 1300, 1500, 1700, 1900, 360 points

[power]
sources.VDD = [
  ["TopMetal1", 56.88, 200.0],
  ["TopMetal1", 132.48, 200.0],
  ["TopMetal1", 208.08, 200.0],
  ["TopMetal1", 283.68, 200.0],
  ["TopMetal1", 359.28, 200.0],
  ["TopMetal1", 434.88, 200.0],
  ["TopMetal1", 510.48, 200.0],
  ["TopMetal1", 586.08, 200.0],
  ["TopMetal1", 661.68, 200.0],
  ["TopMetal1", 737.28, 200.0],
  ["TopMetal1", 812.88, 200.0],
  ["TopMetal1", 888.48, 200.0],
  ["TopMetal1", 964.08, 200.0],
  ["TopMetal1", 1039.68, 200.0],
  ["TopMetal1", 1115.28, 200.0],
  ["TopMetal1", 1190.88, 200.0],
  ["TopMetal1", 1266.48, 200.0],
  ["TopMetal1", 1342.08, 200.0],
  ["TopMetal1", 1417.68, 200.0],
  ["TopMetal1", 1493.28, 200.0],
  ["TopMetal1", 1568.88, 200.0],
  ["TopMetal1", 1644.48, 200.0],
  ["TopMetal1", 1720.08, 200.0],
  ["TopMetal1", 1795.68, 200.0],
  ["TopMetal1", 1871.28, 200.0],
  ["TopMetal1", 1946.88, 200.0],
  ["TopMetal1", 2022.48, 200.0],
  ["TopMetal1", 2098.08, 200.0],
  ["TopMetal1", 2173.68, 200.0],
  ["TopMetal1", 2249.28, 200.0],
  ["TopMetal1", 2324.88, 200.0],
  ["TopMetal1", 2400.48, 200.0],
  ["TopMetal1", 2476.08, 200.0],
  ["TopMetal1", 2551.68, 200.0],
  ["TopMetal1", 2627.28, 200.0],
  ["TopMetal1", 56.88, 400.0],
  ["TopMetal1", 132.48, 400.0],
  ["TopMetal1", 208.08, 400.0],
  ["TopMetal1", 283.68, 400.0],
  ["TopMetal1", 359.28, 400.0],
  ["TopMetal1", 434.88, 400.0],
  ["TopMetal1", 510.48, 400.0],
  ["TopMetal1", 586.08, 400.0],
  ["TopMetal1", 661.68, 400.0],
  ["TopMetal1", 737.28, 400.0],
  ["TopMetal1", 812.88, 400.0],
  ["TopMetal1", 888.48, 400.0],
  ["TopMetal1", 964.08, 400.0],
  ["TopMetal1", 1039.68, 400.0],
  ["TopMetal1", 1115.28, 400.0],
  ["TopMetal1", 1190.88, 400.0],
  ["TopMetal1", 1266.48, 400.0],
  ["TopMetal1", 1342.08, 400.0],
  ["TopMetal1", 1417.68, 400.0],
  ["TopMetal1", 1493.28, 400.0],
  ["TopMetal1", 1568.88, 400.0],
  ["TopMetal1", 1644.48, 400.0],
  ["TopMetal1", 1720.08, 400.0],
  ["TopMetal1", 1795.68, 400.0],
  ["TopMetal1", 1871.28, 400.0],
  ["TopMetal1", 1946.88, 400.0],
  ["TopMetal1", 2022.48, 400.0],
  ["TopMetal1", 2098.08, 400.0],
  ["TopMetal1", 2173.68, 400.0],
  ["TopMetal1", 2249.28, 400.0],
  ["TopMetal1", 2324.88, 400.0],
  ["TopMetal1", 2400.48, 400.0],
  ["TopMetal1", 2476.08, 400.0],
  ["TopMetal1", 2551.68, 400.0],
  ["TopMetal1", 2627.28, 400.0],
  ["TopMetal1", 56.88, 600.0],
  ["TopMetal1", 132.48, 600.0],
  ["TopMetal1", 208.08, 600.0],
  ["TopMetal1", 283.68, 600.0],
  ["TopMetal1", 359.28, 600.0],
  ["TopMetal1", 434.88, 600.0],
  ["TopMetal1", 510.48, 600.0],
  ["TopMetal1", 586.08, 600.0],
  ["TopMetal1", 661.68, 600.0],
  ["TopMetal1", 737.28, 600.0],
  ["TopMetal1", 812.88, 600.0],
  ["TopMetal1", 888.48, 600.0],
  ["TopMetal1", 964.08, 600.0],
  ["TopMetal1", 1039.68, 600.0],
  ["TopMetal1", 1115.28, 600.0],
  ["TopMetal1", 1190.88, 600.0],
  ["TopMetal1", 1266.48, 600.0],
  ["TopMetal1", 1342.08, 600.0],
  ["TopMetal1", 1417.68, 600.0],
  ["TopMetal1", 1493.28, 600.0],
  ["TopMetal1", 1568.88, 600.0],
  ["TopMetal1", 1644.48, 600.0],
  ["TopMetal1", 1720.08, 600.0],
  ["TopMetal1", 1795.68, 600.0],
  ["TopMetal1", 1871.28, 600.0],
  ["TopMetal1", 1946.88, 600.0],
  ["TopMetal1", 2022.48, 600.0],
  ["TopMetal1", 2098.08, 600.0],
  ["TopMetal1", 2173.68, 600.0],
  ["TopMetal1", 2249.28, 600.0],
  ["TopMetal1", 2324.88, 600.0],
  ["TopMetal1", 2400.48, 600.0],
  ["TopMetal1", 2476.08, 600.0],
  ["TopMetal1", 2551.68, 600.0],
  ["TopMetal1", 2627.28, 600.0],
  ["TopMetal1", 56.88, 800.0],
  ["TopMetal1", 132.48, 800.0],
  ["TopMetal1", 208.08, 800.0],
  ["TopMetal1", 283.68, 800.0],
  ["TopMetal1", 359.28, 800.0],
  ["TopMetal1", 434.88, 800.0],
  ["TopMetal1", 510.48, 800.0],
  ["TopMetal1", 586.08, 800.0],
  ["TopMetal1", 661.68, 800.0],
  ["TopMetal1", 737.28, 800.0],
  ["TopMetal1", 812.88, 800.0],
  ["TopMetal1", 888.48, 800.0],
  ["TopMetal1", 964.08, 800.0],
  ["TopMetal1", 1039.68, 800.0],
  ["TopMetal1", 1115.28, 800.0],
  ["TopMetal1", 1190.88, 800.0],
  ["TopMetal1", 1266.48, 800.0],
  ["TopMetal1", 1342.08, 800.0],
  ["TopMetal1", 1417.68, 800.0],
  ["TopMetal1", 1493.28, 800.0],
  ["TopMetal1", 1568.88, 800.0],
  ["TopMetal1", 1644.48, 800.0],
  ["TopMetal1", 1720.08, 800.0],
  ["TopMetal1", 1795.68, 800.0],
  ["TopMetal1", 1871.28, 800.0],
  ["TopMetal1", 1946.88, 800.0],
  ["TopMetal1", 2022.48, 800.0],
  ["TopMetal1", 2098.08, 800.0],
  ["TopMetal1", 2173.68, 800.0],
  ["TopMetal1", 2249.28, 800.0],
  ["TopMetal1", 2324.88, 800.0],
  ["TopMetal1", 2400.48, 800.0],
  ["TopMetal1", 2476.08, 800.0],
  ["TopMetal1", 2551.68, 800.0],
  ["TopMetal1", 2627.28, 800.0],
  ["TopMetal1", 56.88, 1000.0],
  ["TopMetal1", 132.48, 1000.0],
  ["TopMetal1", 208.08, 1000.0],
  ["TopMetal1", 283.68, 1000.0],
  ["TopMetal1", 359.28, 1000.0],
  ["TopMetal1", 434.88, 1000.0],
  ["TopMetal1", 510.48, 1000.0],
  ["TopMetal1", 586.08, 1000.0],
  ["TopMetal1", 661.68, 1000.0],
  ["TopMetal1", 737.28, 1000.0],
  ["TopMetal1", 812.88, 1000.0],
  ["TopMetal1", 888.48, 1000.0],
  ["TopMetal1", 964.08, 1000.0],
  ["TopMetal1", 1039.68, 1000.0],
  ["TopMetal1", 1115.28, 1000.0],
  ["TopMetal1", 1190.88, 1000.0],
  ["TopMetal1", 1266.48, 1000.0],
  ["TopMetal1", 1342.08, 1000.0],
  ["TopMetal1", 1417.68, 1000.0],
  ["TopMetal1", 1493.28, 1000.0],
  ["TopMetal1", 1568.88, 1000.0],
  ["TopMetal1", 1644.48, 1000.0],
  ["TopMetal1", 1720.08, 1000.0],
  ["TopMetal1", 1795.68, 1000.0],
  ["TopMetal1", 1871.28, 1000.0],
  ["TopMetal1", 1946.88, 1000.0],
  ["TopMetal1", 2022.48, 1000.0],
  ["TopMetal1", 2098.08, 1000.0],
  ["TopMetal1", 2173.68, 1000.0],
  ["TopMetal1", 2249.28, 1000.0],
  ["TopMetal1", 2324.88, 1000.0],
  ["TopMetal1", 2400.48, 1000.0],
  ["TopMetal1", 2476.08, 1000.0],
  ["TopMetal1", 2551.68, 1000.0],
  ["TopMetal1", 2627.28, 1000.0],
  ["TopMetal1", 56.88, 1200.0],
  ["TopMetal1", 132.48, 1200.0],
  ["TopMetal1", 208.08, 1200.0],
  ["TopMetal1", 283.68, 1200.0],
  ["TopMetal1", 359.28, 1200.0],
  ["TopMetal1", 434.88, 1200.0],
  ["TopMetal1", 510.48, 1200.0],
  ["TopMetal1", 586.08, 1200.0],
  ["TopMetal1", 661.68, 1200.0],
  ["TopMetal1", 737.28, 1200.0],
  ["TopMetal1", 812.88, 1200.0],
  ["TopMetal1", 888.48, 1200.0],
  ["TopMetal1", 964.08, 1200.0],
  ["TopMetal1", 1039.68, 1200.0],
  ["TopMetal1", 1115.28, 1200.0],
  ["TopMetal1", 1190.88, 1200.0],
  ["TopMetal1", 1266.48, 1200.0],
  ["TopMetal1", 1342.08, 1200.0],
  ["TopMetal1", 1417.68, 1200.0],
  ["TopMetal1", 1493.28, 1200.0],
  ["TopMetal1", 1568.88, 1200.0],
  ["TopMetal1", 1644.48, 1200.0],
  ["TopMetal1", 1720.08, 1200.0],
  ["TopMetal1", 1795.68, 1200.0],
  ["TopMetal1", 1871.28, 1200.0],
  ["TopMetal1", 1946.88, 1200.0],
  ["TopMetal1", 2022.48, 1200.0],
  ["TopMetal1", 2098.08, 1200.0],
  ["TopMetal1", 2173.68, 1200.0],
  ["TopMetal1", 2249.28, 1200.0],
  ["TopMetal1", 2324.88, 1200.0],
  ["TopMetal1", 2400.48, 1200.0],
  ["TopMetal1", 2476.08, 1200.0],
  ["TopMetal1", 2551.68, 1200.0],
  ["TopMetal1", 2627.28, 1200.0],
  ["TopMetal1", 56.88, 1400.0],
  ["TopMetal1", 132.48, 1400.0],
  ["TopMetal1", 208.08, 1400.0],
  ["TopMetal1", 283.68, 1400.0],
  ["TopMetal1", 359.28, 1400.0],
  ["TopMetal1", 434.88, 1400.0],
  ["TopMetal1", 510.48, 1400.0],
  ["TopMetal1", 586.08, 1400.0],
  ["TopMetal1", 661.68, 1400.0],
  ["TopMetal1", 737.28, 1400.0],
  ["TopMetal1", 812.88, 1400.0],
  ["TopMetal1", 888.48, 1400.0],
  ["TopMetal1", 964.08, 1400.0],
  ["TopMetal1", 1039.68, 1400.0],
  ["TopMetal1", 1115.28, 1400.0],
  ["TopMetal1", 1190.88, 1400.0],
  ["TopMetal1", 1266.48, 1400.0],
  ["TopMetal1", 1342.08, 1400.0],
  ["TopMetal1", 1417.68, 1400.0],
  ["TopMetal1", 1493.28, 1400.0],
  ["TopMetal1", 1568.88, 1400.0],
  ["TopMetal1", 1644.48, 1400.0],
  ["TopMetal1", 1720.08, 1400.0],
  ["TopMetal1", 1795.68, 1400.0],
  ["TopMetal1", 1871.28, 1400.0],
  ["TopMetal1", 1946.88, 1400.0],
  ["TopMetal1", 2022.48, 1400.0],
  ["TopMetal1", 2098.08, 1400.0],
  ["TopMetal1", 2173.68, 1400.0],
  ["TopMetal1", 2249.28, 1400.0],
  ["TopMetal1", 2324.88, 1400.0],
  ["TopMetal1", 2400.48, 1400.0],
  ["TopMetal1", 2476.08, 1400.0],
  ["TopMetal1", 2551.68, 1400.0],
  ["TopMetal1", 2627.28, 1400.0],
  ["TopMetal1", 56.88, 1600.0],
  ["TopMetal1", 132.48, 1600.0],
  ["TopMetal1", 208.08, 1600.0],
  ["TopMetal1", 283.68, 1600.0],
  ["TopMetal1", 359.28, 1600.0],
  ["TopMetal1", 434.88, 1600.0],
  ["TopMetal1", 510.48, 1600.0],
  ["TopMetal1", 586.08, 1600.0],
  ["TopMetal1", 661.68, 1600.0],
  ["TopMetal1", 737.28, 1600.0],
  ["TopMetal1", 812.88, 1600.0],
  ["TopMetal1", 888.48, 1600.0],
  ["TopMetal1", 964.08, 1600.0],
  ["TopMetal1", 1039.68, 1600.0],
  ["TopMetal1", 1115.28, 1600.0],
  ["TopMetal1", 1190.88, 1600.0],
  ["TopMetal1", 1266.48, 1600.0],
  ["TopMetal1", 1342.08, 1600.0],
  ["TopMetal1", 1417.68, 1600.0],
  ["TopMetal1", 1493.28, 1600.0],
  ["TopMetal1", 1568.88, 1600.0],
  ["TopMetal1", 1644.48, 1600.0],
  ["TopMetal1", 1720.08, 1600.0],
  ["TopMetal1", 1795.68, 1600.0],
  ["TopMetal1", 1871.28, 1600.0],
  ["TopMetal1", 1946.88, 1600.0],
  ["TopMetal1", 2022.48, 1600.0],
  ["TopMetal1", 2098.08, 1600.0],
  ["TopMetal1", 2173.68, 1600.0],
  ["TopMetal1", 2249.28, 1600.0],
  ["TopMetal1", 2324.88, 1600.0],
  ["TopMetal1", 2400.48, 1600.0],
  ["TopMetal1", 2476.08, 1600.0],
  ["TopMetal1", 2551.68, 1600.0],
  ["TopMetal1", 2627.28, 1600.0],
  ["TopMetal1", 56.88, 1800.0],
  ["TopMetal1", 132.48, 1800.0],
  ["TopMetal1", 208.08, 1800.0],
  ["TopMetal1", 283.68, 1800.0],
  ["TopMetal1", 359.28, 1800.0],
  ["TopMetal1", 434.88, 1800.0],
  ["TopMetal1", 510.48, 1800.0],
  ["TopMetal1", 586.08, 1800.0],
  ["TopMetal1", 661.68, 1800.0],
  ["TopMetal1", 737.28, 1800.0],
  ["TopMetal1", 812.88, 1800.0],
  ["TopMetal1", 888.48, 1800.0],
  ["TopMetal1", 964.08, 1800.0],
  ["TopMetal1", 1039.68, 1800.0],
  ["TopMetal1", 1115.28, 1800.0],
  ["TopMetal1", 1190.88, 1800.0],
  ["TopMetal1", 1266.48, 1800.0],
  ["TopMetal1", 1342.08, 1800.0],
  ["TopMetal1", 1417.68, 1800.0],
  ["TopMetal1", 1493.28, 1800.0],
  ["TopMetal1", 1568.88, 1800.0],
  ["TopMetal1", 1644.48, 1800.0],
  ["TopMetal1", 1720.08, 1800.0],
  ["TopMetal1", 1795.68, 1800.0],
  ["TopMetal1", 1871.28, 1800.0],
  ["TopMetal1", 1946.88, 1800.0],
  ["TopMetal1", 2022.48, 1800.0],
  ["TopMetal1", 2098.08, 1800.0],
  ["TopMetal1", 2173.68, 1800.0],
  ["TopMetal1", 2249.28, 1800.0],
  ["TopMetal1", 2324.88, 1800.0],
  ["TopMetal1", 2400.48, 1800.0],
  ["TopMetal1", 2476.08, 1800.0],
  ["TopMetal1", 2551.68, 1800.0],
  ["TopMetal1", 2627.28, 1800.0],
  ["TopMetal1", 56.88, 2000.0],
  ["TopMetal1", 132.48, 2000.0],
  ["TopMetal1", 208.08, 2000.0],
  ["TopMetal1", 283.68, 2000.0],
  ["TopMetal1", 359.28, 2000.0],
  ["TopMetal1", 434.88, 2000.0],
  ["TopMetal1", 510.48, 2000.0],
  ["TopMetal1", 586.08, 2000.0],
  ["TopMetal1", 661.68, 2000.0],
  ["TopMetal1", 737.28, 2000.0],
  ["TopMetal1", 812.88, 2000.0],
  ["TopMetal1", 888.48, 2000.0],
  ["TopMetal1", 964.08, 2000.0],
  ["TopMetal1", 1039.68, 2000.0],
  ["TopMetal1", 1115.28, 2000.0],
  ["TopMetal1", 1190.88, 2000.0],
  ["TopMetal1", 1266.48, 2000.0],
  ["TopMetal1", 1342.08, 2000.0],
  ["TopMetal1", 1417.68, 2000.0],
  ["TopMetal1", 1493.28, 2000.0],
  ["TopMetal1", 1568.88, 2000.0],
  ["TopMetal1", 1644.48, 2000.0],
  ["TopMetal1", 1720.08, 2000.0],
  ["TopMetal1", 1795.68, 2000.0],
  ["TopMetal1", 1871.28, 2000.0],
  ["TopMetal1", 1946.88, 2000.0],
  ["TopMetal1", 2022.48, 2000.0],
  ["TopMetal1", 2098.08, 2000.0],
  ["TopMetal1", 2173.68, 2000.0],
  ["TopMetal1", 2249.28, 2000.0],
  ["TopMetal1", 2324.88, 2000.0],
  ["TopMetal1", 2400.48, 2000.0],
  ["TopMetal1", 2476.08, 2000.0],
  ["TopMetal1", 2551.68, 2000.0],
  ["TopMetal1", 2627.28, 2000.0],
]
sources.VSS = [
  ["TopMetal1", 19.08, 100.0],
  ["TopMetal1", 94.68, 100.0],
  ["TopMetal1", 170.28, 100.0],
  ["TopMetal1", 245.88, 100.0],
  ["TopMetal1", 321.48, 100.0],
  ["TopMetal1", 397.08, 100.0],
  ["TopMetal1", 472.68, 100.0],
  ["TopMetal1", 548.28, 100.0],
  ["TopMetal1", 623.88, 100.0],
  ["TopMetal1", 699.48, 100.0],
  ["TopMetal1", 775.08, 100.0],
  ["TopMetal1", 850.68, 100.0],
  ["TopMetal1", 926.28, 100.0],
  ["TopMetal1", 1001.88, 100.0],
  ["TopMetal1", 1077.48, 100.0],
  ["TopMetal1", 1153.08, 100.0],
  ["TopMetal1", 1228.68, 100.0],
  ["TopMetal1", 1304.28, 100.0],
  ["TopMetal1", 1379.88, 100.0],
  ["TopMetal1", 1455.48, 100.0],
  ["TopMetal1", 1531.08, 100.0],
  ["TopMetal1", 1606.68, 100.0],
  ["TopMetal1", 1682.28, 100.0],
  ["TopMetal1", 1757.88, 100.0],
  ["TopMetal1", 1833.48, 100.0],
  ["TopMetal1", 1909.08, 100.0],
  ["TopMetal1", 1984.68, 100.0],
  ["TopMetal1", 2060.28, 100.0],
  ["TopMetal1", 2135.88, 100.0],
  ["TopMetal1", 2211.48, 100.0],
  ["TopMetal1", 2287.08, 100.0],
  ["TopMetal1", 2362.68, 100.0],
  ["TopMetal1", 2438.28, 100.0],
  ["TopMetal1", 2513.88, 100.0],
  ["TopMetal1", 2589.48, 100.0],
  ["TopMetal1", 2665.08, 100.0],
  ["TopMetal1", 19.08, 300.0],
  ["TopMetal1", 94.68, 300.0],
  ["TopMetal1", 170.28, 300.0],
  ["TopMetal1", 245.88, 300.0],
  ["TopMetal1", 321.48, 300.0],
  ["TopMetal1", 397.08, 300.0],
  ["TopMetal1", 472.68, 300.0],
  ["TopMetal1", 548.28, 300.0],
  ["TopMetal1", 623.88, 300.0],
  ["TopMetal1", 699.48, 300.0],
  ["TopMetal1", 775.08, 300.0],
  ["TopMetal1", 850.68, 300.0],
  ["TopMetal1", 926.28, 300.0],
  ["TopMetal1", 1001.88, 300.0],
  ["TopMetal1", 1077.48, 300.0],
  ["TopMetal1", 1153.08, 300.0],
  ["TopMetal1", 1228.68, 300.0],
  ["TopMetal1", 1304.28, 300.0],
  ["TopMetal1", 1379.88, 300.0],
  ["TopMetal1", 1455.48, 300.0],
  ["TopMetal1", 1531.08, 300.0],
  ["TopMetal1", 1606.68, 300.0],
  ["TopMetal1", 1682.28, 300.0],
  ["TopMetal1", 1757.88, 300.0],
  ["TopMetal1", 1833.48, 300.0],
  ["TopMetal1", 1909.08, 300.0],
  ["TopMetal1", 1984.68, 300.0],
  ["TopMetal1", 2060.28, 300.0],
  ["TopMetal1", 2135.88, 300.0],
  ["TopMetal1", 2211.48, 300.0],
  ["TopMetal1", 2287.08, 300.0],
  ["TopMetal1", 2362.68, 300.0],
  ["TopMetal1", 2438.28, 300.0],
  ["TopMetal1", 2513.88, 300.0],
  ["TopMetal1", 2589.48, 300.0],
  ["TopMetal1", 2665.08, 300.0],
  ["TopMetal1", 19.08, 500.0],
  ["TopMetal1", 94.68, 500.0],
  ["TopMetal1", 170.28, 500.0],
  ["TopMetal1", 245.88, 500.0],
  ["TopMetal1", 321.48, 500.0],
  ["TopMetal1", 397.08, 500.0],
  ["TopMetal1", 472.68, 500.0],
  ["TopMetal1", 548.28, 500.0],
  ["TopMetal1", 623.88, 500.0],
  ["TopMetal1", 699.48, 500.0],
  ["TopMetal1", 775.08, 500.0],
  ["TopMetal1", 850.68, 500.0],
  ["TopMetal1", 926.28, 500.0],
  ["TopMetal1", 1001.88, 500.0],
  ["TopMetal1", 1077.48, 500.0],
  ["TopMetal1", 1153.08, 500.0],
  ["TopMetal1", 1228.68, 500.0],
  ["TopMetal1", 1304.28, 500.0],
  ["TopMetal1", 1379.88, 500.0],
  ["TopMetal1", 1455.48, 500.0],
  ["TopMetal1", 1531.08, 500.0],
  ["TopMetal1", 1606.68, 500.0],
  ["TopMetal1", 1682.28, 500.0],
  ["TopMetal1", 1757.88, 500.0],
  ["TopMetal1", 1833.48, 500.0],
  ["TopMetal1", 1909.08, 500.0],
  ["TopMetal1", 1984.68, 500.0],
  ["TopMetal1", 2060.28, 500.0],
  ["TopMetal1", 2135.88, 500.0],
  ["TopMetal1", 2211.48, 500.0],
  ["TopMetal1", 2287.08, 500.0],
  ["TopMetal1", 2362.68, 500.0],
  ["TopMetal1", 2438.28, 500.0],
  ["TopMetal1", 2513.88, 500.0],
  ["TopMetal1", 2589.48, 500.0],
  ["TopMetal1", 2665.08, 500.0],
  ["TopMetal1", 19.08, 700.0],
  ["TopMetal1", 94.68, 700.0],
  ["TopMetal1", 170.28, 700.0],
  ["TopMetal1", 245.88, 700.0],
  ["TopMetal1", 321.48, 700.0],
  ["TopMetal1", 397.08, 700.0],
  ["TopMetal1", 472.68, 700.0],
  ["TopMetal1", 548.28, 700.0],
  ["TopMetal1", 623.88, 700.0],
  ["TopMetal1", 699.48, 700.0],
  ["TopMetal1", 775.08, 700.0],
  ["TopMetal1", 850.68, 700.0],
  ["TopMetal1", 926.28, 700.0],
  ["TopMetal1", 1001.88, 700.0],
  ["TopMetal1", 1077.48, 700.0],
  ["TopMetal1", 1153.08, 700.0],
  ["TopMetal1", 1228.68, 700.0],
  ["TopMetal1", 1304.28, 700.0],
  ["TopMetal1", 1379.88, 700.0],
  ["TopMetal1", 1455.48, 700.0],
  ["TopMetal1", 1531.08, 700.0],
  ["TopMetal1", 1606.68, 700.0],
  ["TopMetal1", 1682.28, 700.0],
  ["TopMetal1", 1757.88, 700.0],
  ["TopMetal1", 1833.48, 700.0],
  ["TopMetal1", 1909.08, 700.0],
  ["TopMetal1", 1984.68, 700.0],
  ["TopMetal1", 2060.28, 700.0],
  ["TopMetal1", 2135.88, 700.0],
  ["TopMetal1", 2211.48, 700.0],
  ["TopMetal1", 2287.08, 700.0],
  ["TopMetal1", 2362.68, 700.0],
  ["TopMetal1", 2438.28, 700.0],
  ["TopMetal1", 2513.88, 700.0],
  ["TopMetal1", 2589.48, 700.0],
  ["TopMetal1", 2665.08, 700.0],
  ["TopMetal1", 19.08, 900.0],
  ["TopMetal1", 94.68, 900.0],
  ["TopMetal1", 170.28, 900.0],
  ["TopMetal1", 245.88, 900.0],
  ["TopMetal1", 321.48, 900.0],
  ["TopMetal1", 397.08, 900.0],
  ["TopMetal1", 472.68, 900.0],
  ["TopMetal1", 548.28, 900.0],
  ["TopMetal1", 623.88, 900.0],
  ["TopMetal1", 699.48, 900.0],
  ["TopMetal1", 775.08, 900.0],
  ["TopMetal1", 850.68, 900.0],
  ["TopMetal1", 926.28, 900.0],
  ["TopMetal1", 1001.88, 900.0],
  ["TopMetal1", 1077.48, 900.0],
  ["TopMetal1", 1153.08, 900.0],
  ["TopMetal1", 1228.68, 900.0],
  ["TopMetal1", 1304.28, 900.0],
  ["TopMetal1", 1379.88, 900.0],
  ["TopMetal1", 1455.48, 900.0],
  ["TopMetal1", 1531.08, 900.0],
  ["TopMetal1", 1606.68, 900.0],
  ["TopMetal1", 1682.28, 900.0],
  ["TopMetal1", 1757.88, 900.0],
  ["TopMetal1", 1833.48, 900.0],
  ["TopMetal1", 1909.08, 900.0],
  ["TopMetal1", 1984.68, 900.0],
  ["TopMetal1", 2060.28, 900.0],
  ["TopMetal1", 2135.88, 900.0],
  ["TopMetal1", 2211.48, 900.0],
  ["TopMetal1", 2287.08, 900.0],
  ["TopMetal1", 2362.68, 900.0],
  ["TopMetal1", 2438.28, 900.0],
  ["TopMetal1", 2513.88, 900.0],
  ["TopMetal1", 2589.48, 900.0],
  ["TopMetal1", 2665.08, 900.0],
  ["TopMetal1", 19.08, 1100.0],
  ["TopMetal1", 94.68, 1100.0],
  ["TopMetal1", 170.28, 1100.0],
  ["TopMetal1", 245.88, 1100.0],
  ["TopMetal1", 321.48, 1100.0],
  ["TopMetal1", 397.08, 1100.0],
  ["TopMetal1", 472.68, 1100.0],
  ["TopMetal1", 548.28, 1100.0],
  ["TopMetal1", 623.88, 1100.0],
  ["TopMetal1", 699.48, 1100.0],
  ["TopMetal1", 775.08, 1100.0],
  ["TopMetal1", 850.68, 1100.0],
  ["TopMetal1", 926.28, 1100.0],
  ["TopMetal1", 1001.88, 1100.0],
  ["TopMetal1", 1077.48, 1100.0],
  ["TopMetal1", 1153.08, 1100.0],
  ["TopMetal1", 1228.68, 1100.0],
  ["TopMetal1", 1304.28, 1100.0],
  ["TopMetal1", 1379.88, 1100.0],
  ["TopMetal1", 1455.48, 1100.0],
  ["TopMetal1", 1531.08, 1100.0],
  ["TopMetal1", 1606.68, 1100.0],
  ["TopMetal1", 1682.28, 1100.0],
  ["TopMetal1", 1757.88, 1100.0],
  ["TopMetal1", 1833.48, 1100.0],
  ["TopMetal1", 1909.08, 1100.0],
  ["TopMetal1", 1984.68, 1100.0],
  ["TopMetal1", 2060.28, 1100.0],
  ["TopMetal1", 2135.88, 1100.0],
  ["TopMetal1", 2211.48, 1100.0],
  ["TopMetal1", 2287.08, 1100.0],
  ["TopMetal1", 2362.68, 1100.0],
  ["TopMetal1", 2438.28, 1100.0],
  ["TopMetal1", 2513.88, 1100.0],
  ["TopMetal1", 2589.48, 1100.0],
  ["TopMetal1", 2665.08, 1100.0],
  ["TopMetal1", 19.08, 1300.0],
  ["TopMetal1", 94.68, 1300.0],
  ["TopMetal1", 170.28, 1300.0],
  ["TopMetal1", 245.88, 1300.0],
  ["TopMetal1", 321.48, 1300.0],
  ["TopMetal1", 397.08, 1300.0],
  ["TopMetal1", 472.68, 1300.0],
  ["TopMetal1", 548.28, 1300.0],
  ["TopMetal1", 623.88, 1300.0],
  ["TopMetal1", 699.48, 1300.0],
  ["TopMetal1", 775.08, 1300.0],
  ["TopMetal1", 850.68, 1300.0],
  ["TopMetal1", 926.28, 1300.0],
  ["TopMetal1", 1001.88, 1300.0],
  ["TopMetal1", 1077.48, 1300.0],
  ["TopMetal1", 1153.08, 1300.0],
  ["TopMetal1", 1228.68, 1300.0],
  ["TopMetal1", 1304.28, 1300.0],
  ["TopMetal1", 1379.88, 1300.0],
  ["TopMetal1", 1455.48, 1300.0],
  ["TopMetal1", 1531.08, 1300.0],
  ["TopMetal1", 1606.68, 1300.0],
  ["TopMetal1", 1682.28, 1300.0],
  ["TopMetal1", 1757.88, 1300.0],
  ["TopMetal1", 1833.48, 1300.0],
  ["TopMetal1", 1909.08, 1300.0],
  ["TopMetal1", 1984.68, 1300.0],
  ["TopMetal1", 2060.28, 1300.0],
  ["TopMetal1", 2135.88, 1300.0],
  ["TopMetal1", 2211.48, 1300.0],
  ["TopMetal1", 2287.08, 1300.0],
  ["TopMetal1", 2362.68, 1300.0],
  ["TopMetal1", 2438.28, 1300.0],
  ["TopMetal1", 2513.88, 1300.0],
  ["TopMetal1", 2589.48, 1300.0],
  ["TopMetal1", 2665.08, 1300.0],
  ["TopMetal1", 19.08, 1500.0],
  ["TopMetal1", 94.68, 1500.0],
  ["TopMetal1", 170.28, 1500.0],
  ["TopMetal1", 245.88, 1500.0],
  ["TopMetal1", 321.48, 1500.0],
  ["TopMetal1", 397.08, 1500.0],
  ["TopMetal1", 472.68, 1500.0],
  ["TopMetal1", 548.28, 1500.0],
  ["TopMetal1", 623.88, 1500.0],
  ["TopMetal1", 699.48, 1500.0],
  ["TopMetal1", 775.08, 1500.0],
  ["TopMetal1", 850.68, 1500.0],
  ["TopMetal1", 926.28, 1500.0],
  ["TopMetal1", 1001.88, 1500.0],
  ["TopMetal1", 1077.48, 1500.0],
  ["TopMetal1", 1153.08, 1500.0],
  ["TopMetal1", 1228.68, 1500.0],
  ["TopMetal1", 1304.28, 1500.0],
  ["TopMetal1", 1379.88, 1500.0],
  ["TopMetal1", 1455.48, 1500.0],
  ["TopMetal1", 1531.08, 1500.0],
  ["TopMetal1", 1606.68, 1500.0],
  ["TopMetal1", 1682.28, 1500.0],
  ["TopMetal1", 1757.88, 1500.0],
  ["TopMetal1", 1833.48, 1500.0],
  ["TopMetal1", 1909.08, 1500.0],
  ["TopMetal1", 1984.68, 1500.0],
  ["TopMetal1", 2060.28, 1500.0],
  ["TopMetal1", 2135.88, 1500.0],
  ["TopMetal1", 2211.48, 1500.0],
  ["TopMetal1", 2287.08, 1500.0],
  ["TopMetal1", 2362.68, 1500.0],
  ["TopMetal1", 2438.28, 1500.0],
  ["TopMetal1", 2513.88, 1500.0],
  ["TopMetal1", 2589.48, 1500.0],
  ["TopMetal1", 2665.08, 1500.0],
  ["TopMetal1", 19.08, 1700.0],
  ["TopMetal1", 94.68, 1700.0],
  ["TopMetal1", 170.28, 1700.0],
  ["TopMetal1", 245.88, 1700.0],
  ["TopMetal1", 321.48, 1700.0],
  ["TopMetal1", 397.08, 1700.0],
  ["TopMetal1", 472.68, 1700.0],
  ["TopMetal1", 548.28, 1700.0],
  ["TopMetal1", 623.88, 1700.0],
  ["TopMetal1", 699.48, 1700.0],
  ["TopMetal1", 775.08, 1700.0],
  ["TopMetal1", 850.68, 1700.0],
  ["TopMetal1", 926.28, 1700.0],
  ["TopMetal1", 1001.88, 1700.0],
  ["TopMetal1", 1077.48, 1700.0],
  ["TopMetal1", 1153.08, 1700.0],
  ["TopMetal1", 1228.68, 1700.0],
  ["TopMetal1", 1304.28, 1700.0],
  ["TopMetal1", 1379.88, 1700.0],
  ["TopMetal1", 1455.48, 1700.0],
  ["TopMetal1", 1531.08, 1700.0],
  ["TopMetal1", 1606.68, 1700.0],
  ["TopMetal1", 1682.28, 1700.0],
  ["TopMetal1", 1757.88, 1700.0],
  ["TopMetal1", 1833.48, 1700.0],
  ["TopMetal1", 1909.08, 1700.0],
  ["TopMetal1", 1984.68, 1700.0],
  ["TopMetal1", 2060.28, 1700.0],
  ["TopMetal1", 2135.88, 1700.0],
  ["TopMetal1", 2211.48, 1700.0],
  ["TopMetal1", 2287.08, 1700.0],
  ["TopMetal1", 2362.68, 1700.0],
  ["TopMetal1", 2438.28, 1700.0],
  ["TopMetal1", 2513.88, 1700.0],
  ["TopMetal1", 2589.48, 1700.0],
  ["TopMetal1", 2665.08, 1700.0],
  ["TopMetal1", 19.08, 1900.0],
  ["TopMetal1", 94.68, 1900.0],
  ["TopMetal1", 170.28, 1900.0],
  ["TopMetal1", 245.88, 1900.0],
  ["TopMetal1", 321.48, 1900.0],
  ["TopMetal1", 397.08, 1900.0],
  ["TopMetal1", 472.68, 1900.0],
  ["TopMetal1", 548.28, 1900.0],
  ["TopMetal1", 623.88, 1900.0],
  ["TopMetal1", 699.48, 1900.0],
  ["TopMetal1", 775.08, 1900.0],
  ["TopMetal1", 850.68, 1900.0],
  ["TopMetal1", 926.28, 1900.0],
  ["TopMetal1", 1001.88, 1900.0],
  ["TopMetal1", 1077.48, 1900.0],
  ["TopMetal1", 1153.08, 1900.0],
  ["TopMetal1", 1228.68, 1900.0],
  ["TopMetal1", 1304.28, 1900.0],
  ["TopMetal1", 1379.88, 1900.0],
  ["TopMetal1", 1455.48, 1900.0],
  ["TopMetal1", 1531.08, 1900.0],
  ["TopMetal1", 1606.68, 1900.0],
  ["TopMetal1", 1682.28, 1900.0],
  ["TopMetal1", 1757.88, 1900.0],
  ["TopMetal1", 1833.48, 1900.0],
  ["TopMetal1", 1909.08, 1900.0],
  ["TopMetal1", 1984.68, 1900.0],
  ["TopMetal1", 2060.28, 1900.0],
  ["TopMetal1", 2135.88, 1900.0],
  ["TopMetal1", 2211.48, 1900.0],
  ["TopMetal1", 2287.08, 1900.0],
  ["TopMetal1", 2362.68, 1900.0],
  ["TopMetal1", 2438.28, 1900.0],
  ["TopMetal1", 2513.88, 1900.0],
  ["TopMetal1", 2589.48, 1900.0],
  ["TopMetal1", 2665.08, 1900.0],
]
