# Generated file, do not edit. Made by
#   python3 flow/feed_points.py --def build/cssrx/final/cssrx.def --offset 150 --out signoff/cssrx.feeds.toml
# from build/cssrx/final/cssrx.def (md5 efd427e7c472c0a684d5026b78d382e3).
# Straps on TopMetal2 are 10 um wide, one of each net every 200 um, with VSS 100 um above VDD.
# The first VDD strap centre lies 150 um above the die's lower edge. Only straps wholly on the die are kept.
# Each point is a crossing of a strap with a TopMetal1 stripe of its own net.
# VDD: 35 stripes, straps at y = 150, 350, 550, 750, 950, 1150, 1350, 1550, 1750, 1950, 350 points
# VSS: 36 stripes, straps at y = 50, 250, 450, 650, 850, 1050, 1250, 1450, 1650, 1850, 2050, 396 points

[power]
sources.VDD = [
  ["TopMetal1", 56.88, 150.0],
  ["TopMetal1", 132.48, 150.0],
  ["TopMetal1", 208.08, 150.0],
  ["TopMetal1", 283.68, 150.0],
  ["TopMetal1", 359.28, 150.0],
  ["TopMetal1", 434.88, 150.0],
  ["TopMetal1", 510.48, 150.0],
  ["TopMetal1", 586.08, 150.0],
  ["TopMetal1", 661.68, 150.0],
  ["TopMetal1", 737.28, 150.0],
  ["TopMetal1", 812.88, 150.0],
  ["TopMetal1", 888.48, 150.0],
  ["TopMetal1", 964.08, 150.0],
  ["TopMetal1", 1039.68, 150.0],
  ["TopMetal1", 1115.28, 150.0],
  ["TopMetal1", 1190.88, 150.0],
  ["TopMetal1", 1266.48, 150.0],
  ["TopMetal1", 1342.08, 150.0],
  ["TopMetal1", 1417.68, 150.0],
  ["TopMetal1", 1493.28, 150.0],
  ["TopMetal1", 1568.88, 150.0],
  ["TopMetal1", 1644.48, 150.0],
  ["TopMetal1", 1720.08, 150.0],
  ["TopMetal1", 1795.68, 150.0],
  ["TopMetal1", 1871.28, 150.0],
  ["TopMetal1", 1946.88, 150.0],
  ["TopMetal1", 2022.48, 150.0],
  ["TopMetal1", 2098.08, 150.0],
  ["TopMetal1", 2173.68, 150.0],
  ["TopMetal1", 2249.28, 150.0],
  ["TopMetal1", 2324.88, 150.0],
  ["TopMetal1", 2400.48, 150.0],
  ["TopMetal1", 2476.08, 150.0],
  ["TopMetal1", 2551.68, 150.0],
  ["TopMetal1", 2627.28, 150.0],
  ["TopMetal1", 56.88, 350.0],
  ["TopMetal1", 132.48, 350.0],
  ["TopMetal1", 208.08, 350.0],
  ["TopMetal1", 283.68, 350.0],
  ["TopMetal1", 359.28, 350.0],
  ["TopMetal1", 434.88, 350.0],
  ["TopMetal1", 510.48, 350.0],
  ["TopMetal1", 586.08, 350.0],
  ["TopMetal1", 661.68, 350.0],
  ["TopMetal1", 737.28, 350.0],
  ["TopMetal1", 812.88, 350.0],
  ["TopMetal1", 888.48, 350.0],
  ["TopMetal1", 964.08, 350.0],
  ["TopMetal1", 1039.68, 350.0],
  ["TopMetal1", 1115.28, 350.0],
  ["TopMetal1", 1190.88, 350.0],
  ["TopMetal1", 1266.48, 350.0],
  ["TopMetal1", 1342.08, 350.0],
  ["TopMetal1", 1417.68, 350.0],
  ["TopMetal1", 1493.28, 350.0],
  ["TopMetal1", 1568.88, 350.0],
  ["TopMetal1", 1644.48, 350.0],
  ["TopMetal1", 1720.08, 350.0],
  ["TopMetal1", 1795.68, 350.0],
  ["TopMetal1", 1871.28, 350.0],
  ["TopMetal1", 1946.88, 350.0],
  ["TopMetal1", 2022.48, 350.0],
  ["TopMetal1", 2098.08, 350.0],
  ["TopMetal1", 2173.68, 350.0],
  ["TopMetal1", 2249.28, 350.0],
  ["TopMetal1", 2324.88, 350.0],
  ["TopMetal1", 2400.48, 350.0],
  ["TopMetal1", 2476.08, 350.0],
  ["TopMetal1", 2551.68, 350.0],
  ["TopMetal1", 2627.28, 350.0],
  ["TopMetal1", 56.88, 550.0],
  ["TopMetal1", 132.48, 550.0],
  ["TopMetal1", 208.08, 550.0],
  ["TopMetal1", 283.68, 550.0],
  ["TopMetal1", 359.28, 550.0],
  ["TopMetal1", 434.88, 550.0],
  ["TopMetal1", 510.48, 550.0],
  ["TopMetal1", 586.08, 550.0],
  ["TopMetal1", 661.68, 550.0],
  ["TopMetal1", 737.28, 550.0],
  ["TopMetal1", 812.88, 550.0],
  ["TopMetal1", 888.48, 550.0],
  ["TopMetal1", 964.08, 550.0],
  ["TopMetal1", 1039.68, 550.0],
  ["TopMetal1", 1115.28, 550.0],
  ["TopMetal1", 1190.88, 550.0],
  ["TopMetal1", 1266.48, 550.0],
  ["TopMetal1", 1342.08, 550.0],
  ["TopMetal1", 1417.68, 550.0],
  ["TopMetal1", 1493.28, 550.0],
  ["TopMetal1", 1568.88, 550.0],
  ["TopMetal1", 1644.48, 550.0],
  ["TopMetal1", 1720.08, 550.0],
  ["TopMetal1", 1795.68, 550.0],
  ["TopMetal1", 1871.28, 550.0],
  ["TopMetal1", 1946.88, 550.0],
  ["TopMetal1", 2022.48, 550.0],
  ["TopMetal1", 2098.08, 550.0],
  ["TopMetal1", 2173.68, 550.0],
  ["TopMetal1", 2249.28, 550.0],
  ["TopMetal1", 2324.88, 550.0],
  ["TopMetal1", 2400.48, 550.0],
  ["TopMetal1", 2476.08, 550.0],
  ["TopMetal1", 2551.68, 550.0],
  ["TopMetal1", 2627.28, 550.0],
  ["TopMetal1", 56.88, 750.0],
  ["TopMetal1", 132.48, 750.0],
  ["TopMetal1", 208.08, 750.0],
  ["TopMetal1", 283.68, 750.0],
  ["TopMetal1", 359.28, 750.0],
  ["TopMetal1", 434.88, 750.0],
  ["TopMetal1", 510.48, 750.0],
  ["TopMetal1", 586.08, 750.0],
  ["TopMetal1", 661.68, 750.0],
  ["TopMetal1", 737.28, 750.0],
  ["TopMetal1", 812.88, 750.0],
  ["TopMetal1", 888.48, 750.0],
  ["TopMetal1", 964.08, 750.0],
  ["TopMetal1", 1039.68, 750.0],
  ["TopMetal1", 1115.28, 750.0],
  ["TopMetal1", 1190.88, 750.0],
  ["TopMetal1", 1266.48, 750.0],
  ["TopMetal1", 1342.08, 750.0],
  ["TopMetal1", 1417.68, 750.0],
  ["TopMetal1", 1493.28, 750.0],
  ["TopMetal1", 1568.88, 750.0],
  ["TopMetal1", 1644.48, 750.0],
  ["TopMetal1", 1720.08, 750.0],
  ["TopMetal1", 1795.68, 750.0],
  ["TopMetal1", 1871.28, 750.0],
  ["TopMetal1", 1946.88, 750.0],
  ["TopMetal1", 2022.48, 750.0],
  ["TopMetal1", 2098.08, 750.0],
  ["TopMetal1", 2173.68, 750.0],
  ["TopMetal1", 2249.28, 750.0],
  ["TopMetal1", 2324.88, 750.0],
  ["TopMetal1", 2400.48, 750.0],
  ["TopMetal1", 2476.08, 750.0],
  ["TopMetal1", 2551.68, 750.0],
  ["TopMetal1", 2627.28, 750.0],
  ["TopMetal1", 56.88, 950.0],
  ["TopMetal1", 132.48, 950.0],
  ["TopMetal1", 208.08, 950.0],
  ["TopMetal1", 283.68, 950.0],
  ["TopMetal1", 359.28, 950.0],
  ["TopMetal1", 434.88, 950.0],
  ["TopMetal1", 510.48, 950.0],
  ["TopMetal1", 586.08, 950.0],
  ["TopMetal1", 661.68, 950.0],
  ["TopMetal1", 737.28, 950.0],
  ["TopMetal1", 812.88, 950.0],
  ["TopMetal1", 888.48, 950.0],
  ["TopMetal1", 964.08, 950.0],
  ["TopMetal1", 1039.68, 950.0],
  ["TopMetal1", 1115.28, 950.0],
  ["TopMetal1", 1190.88, 950.0],
  ["TopMetal1", 1266.48, 950.0],
  ["TopMetal1", 1342.08, 950.0],
  ["TopMetal1", 1417.68, 950.0],
  ["TopMetal1", 1493.28, 950.0],
  ["TopMetal1", 1568.88, 950.0],
  ["TopMetal1", 1644.48, 950.0],
  ["TopMetal1", 1720.08, 950.0],
  ["TopMetal1", 1795.68, 950.0],
  ["TopMetal1", 1871.28, 950.0],
  ["TopMetal1", 1946.88, 950.0],
  ["TopMetal1", 2022.48, 950.0],
  ["TopMetal1", 2098.08, 950.0],
  ["TopMetal1", 2173.68, 950.0],
  ["TopMetal1", 2249.28, 950.0],
  ["TopMetal1", 2324.88, 950.0],
  ["TopMetal1", 2400.48, 950.0],
  ["TopMetal1", 2476.08, 950.0],
  ["TopMetal1", 2551.68, 950.0],
  ["TopMetal1", 2627.28, 950.0],
  ["TopMetal1", 56.88, 1150.0],
  ["TopMetal1", 132.48, 1150.0],
  ["TopMetal1", 208.08, 1150.0],
  ["TopMetal1", 283.68, 1150.0],
  ["TopMetal1", 359.28, 1150.0],
  ["TopMetal1", 434.88, 1150.0],
  ["TopMetal1", 510.48, 1150.0],
  ["TopMetal1", 586.08, 1150.0],
  ["TopMetal1", 661.68, 1150.0],
  ["TopMetal1", 737.28, 1150.0],
  ["TopMetal1", 812.88, 1150.0],
  ["TopMetal1", 888.48, 1150.0],
  ["TopMetal1", 964.08, 1150.0],
  ["TopMetal1", 1039.68, 1150.0],
  ["TopMetal1", 1115.28, 1150.0],
  ["TopMetal1", 1190.88, 1150.0],
  ["TopMetal1", 1266.48, 1150.0],
  ["TopMetal1", 1342.08, 1150.0],
  ["TopMetal1", 1417.68, 1150.0],
  ["TopMetal1", 1493.28, 1150.0],
  ["TopMetal1", 1568.88, 1150.0],
  ["TopMetal1", 1644.48, 1150.0],
  ["TopMetal1", 1720.08, 1150.0],
  ["TopMetal1", 1795.68, 1150.0],
  ["TopMetal1", 1871.28, 1150.0],
  ["TopMetal1", 1946.88, 1150.0],
  ["TopMetal1", 2022.48, 1150.0],
  ["TopMetal1", 2098.08, 1150.0],
  ["TopMetal1", 2173.68, 1150.0],
  ["TopMetal1", 2249.28, 1150.0],
  ["TopMetal1", 2324.88, 1150.0],
  ["TopMetal1", 2400.48, 1150.0],
  ["TopMetal1", 2476.08, 1150.0],
  ["TopMetal1", 2551.68, 1150.0],
  ["TopMetal1", 2627.28, 1150.0],
  ["TopMetal1", 56.88, 1350.0],
  ["TopMetal1", 132.48, 1350.0],
  ["TopMetal1", 208.08, 1350.0],
  ["TopMetal1", 283.68, 1350.0],
  ["TopMetal1", 359.28, 1350.0],
  ["TopMetal1", 434.88, 1350.0],
  ["TopMetal1", 510.48, 1350.0],
  ["TopMetal1", 586.08, 1350.0],
  ["TopMetal1", 661.68, 1350.0],
  ["TopMetal1", 737.28, 1350.0],
  ["TopMetal1", 812.88, 1350.0],
  ["TopMetal1", 888.48, 1350.0],
  ["TopMetal1", 964.08, 1350.0],
  ["TopMetal1", 1039.68, 1350.0],
  ["TopMetal1", 1115.28, 1350.0],
  ["TopMetal1", 1190.88, 1350.0],
  ["TopMetal1", 1266.48, 1350.0],
  ["TopMetal1", 1342.08, 1350.0],
  ["TopMetal1", 1417.68, 1350.0],
  ["TopMetal1", 1493.28, 1350.0],
  ["TopMetal1", 1568.88, 1350.0],
  ["TopMetal1", 1644.48, 1350.0],
  ["TopMetal1", 1720.08, 1350.0],
  ["TopMetal1", 1795.68, 1350.0],
  ["TopMetal1", 1871.28, 1350.0],
  ["TopMetal1", 1946.88, 1350.0],
  ["TopMetal1", 2022.48, 1350.0],
  ["TopMetal1", 2098.08, 1350.0],
  ["TopMetal1", 2173.68, 1350.0],
  ["TopMetal1", 2249.28, 1350.0],
  ["TopMetal1", 2324.88, 1350.0],
  ["TopMetal1", 2400.48, 1350.0],
  ["TopMetal1", 2476.08, 1350.0],
  ["TopMetal1", 2551.68, 1350.0],
  ["TopMetal1", 2627.28, 1350.0],
  ["TopMetal1", 56.88, 1550.0],
  ["TopMetal1", 132.48, 1550.0],
  ["TopMetal1", 208.08, 1550.0],
  ["TopMetal1", 283.68, 1550.0],
  ["TopMetal1", 359.28, 1550.0],
  ["TopMetal1", 434.88, 1550.0],
  ["TopMetal1", 510.48, 1550.0],
  ["TopMetal1", 586.08, 1550.0],
  ["TopMetal1", 661.68, 1550.0],
  ["TopMetal1", 737.28, 1550.0],
  ["TopMetal1", 812.88, 1550.0],
  ["TopMetal1", 888.48, 1550.0],
  ["TopMetal1", 964.08, 1550.0],
  ["TopMetal1", 1039.68, 1550.0],
  ["TopMetal1", 1115.28, 1550.0],
  ["TopMetal1", 1190.88, 1550.0],
  ["TopMetal1", 1266.48, 1550.0],
  ["TopMetal1", 1342.08, 1550.0],
  ["TopMetal1", 1417.68, 1550.0],
  ["TopMetal1", 1493.28, 1550.0],
  ["TopMetal1", 1568.88, 1550.0],
  ["TopMetal1", 1644.48, 1550.0],
  ["TopMetal1", 1720.08, 1550.0],
  ["TopMetal1", 1795.68, 1550.0],
  ["TopMetal1", 1871.28, 1550.0],
  ["TopMetal1", 1946.88, 1550.0],
  ["TopMetal1", 2022.48, 1550.0],
  ["TopMetal1", 2098.08, 1550.0],
  ["TopMetal1", 2173.68, 1550.0],
  ["TopMetal1", 2249.28, 1550.0],
  ["TopMetal1", 2324.88, 1550.0],
  ["TopMetal1", 2400.48, 1550.0],
  ["TopMetal1", 2476.08, 1550.0],
  ["TopMetal1", 2551.68, 1550.0],
  ["TopMetal1", 2627.28, 1550.0],
  ["TopMetal1", 56.88, 1750.0],
  ["TopMetal1", 132.48, 1750.0],
  ["TopMetal1", 208.08, 1750.0],
  ["TopMetal1", 283.68, 1750.0],
  ["TopMetal1", 359.28, 1750.0],
  ["TopMetal1", 434.88, 1750.0],
  ["TopMetal1", 510.48, 1750.0],
  ["TopMetal1", 586.08, 1750.0],
  ["TopMetal1", 661.68, 1750.0],
  ["TopMetal1", 737.28, 1750.0],
  ["TopMetal1", 812.88, 1750.0],
  ["TopMetal1", 888.48, 1750.0],
  ["TopMetal1", 964.08, 1750.0],
  ["TopMetal1", 1039.68, 1750.0],
  ["TopMetal1", 1115.28, 1750.0],
  ["TopMetal1", 1190.88, 1750.0],
  ["TopMetal1", 1266.48, 1750.0],
  ["TopMetal1", 1342.08, 1750.0],
  ["TopMetal1", 1417.68, 1750.0],
  ["TopMetal1", 1493.28, 1750.0],
  ["TopMetal1", 1568.88, 1750.0],
  ["TopMetal1", 1644.48, 1750.0],
  ["TopMetal1", 1720.08, 1750.0],
  ["TopMetal1", 1795.68, 1750.0],
  ["TopMetal1", 1871.28, 1750.0],
  ["TopMetal1", 1946.88, 1750.0],
  ["TopMetal1", 2022.48, 1750.0],
  ["TopMetal1", 2098.08, 1750.0],
  ["TopMetal1", 2173.68, 1750.0],
  ["TopMetal1", 2249.28, 1750.0],
  ["TopMetal1", 2324.88, 1750.0],
  ["TopMetal1", 2400.48, 1750.0],
  ["TopMetal1", 2476.08, 1750.0],
  ["TopMetal1", 2551.68, 1750.0],
  ["TopMetal1", 2627.28, 1750.0],
  ["TopMetal1", 56.88, 1950.0],
  ["TopMetal1", 132.48, 1950.0],
  ["TopMetal1", 208.08, 1950.0],
  ["TopMetal1", 283.68, 1950.0],
  ["TopMetal1", 359.28, 1950.0],
  ["TopMetal1", 434.88, 1950.0],
  ["TopMetal1", 510.48, 1950.0],
  ["TopMetal1", 586.08, 1950.0],
  ["TopMetal1", 661.68, 1950.0],
  ["TopMetal1", 737.28, 1950.0],
  ["TopMetal1", 812.88, 1950.0],
  ["TopMetal1", 888.48, 1950.0],
  ["TopMetal1", 964.08, 1950.0],
  ["TopMetal1", 1039.68, 1950.0],
  ["TopMetal1", 1115.28, 1950.0],
  ["TopMetal1", 1190.88, 1950.0],
  ["TopMetal1", 1266.48, 1950.0],
  ["TopMetal1", 1342.08, 1950.0],
  ["TopMetal1", 1417.68, 1950.0],
  ["TopMetal1", 1493.28, 1950.0],
  ["TopMetal1", 1568.88, 1950.0],
  ["TopMetal1", 1644.48, 1950.0],
  ["TopMetal1", 1720.08, 1950.0],
  ["TopMetal1", 1795.68, 1950.0],
  ["TopMetal1", 1871.28, 1950.0],
  ["TopMetal1", 1946.88, 1950.0],
  ["TopMetal1", 2022.48, 1950.0],
  ["TopMetal1", 2098.08, 1950.0],
  ["TopMetal1", 2173.68, 1950.0],
  ["TopMetal1", 2249.28, 1950.0],
  ["TopMetal1", 2324.88, 1950.0],
  ["TopMetal1", 2400.48, 1950.0],
  ["TopMetal1", 2476.08, 1950.0],
  ["TopMetal1", 2551.68, 1950.0],
  ["TopMetal1", 2627.28, 1950.0],
]
sources.VSS = [
  ["TopMetal1", 19.08, 50.0],
  ["TopMetal1", 94.68, 50.0],
  ["TopMetal1", 170.28, 50.0],
  ["TopMetal1", 245.88, 50.0],
  ["TopMetal1", 321.48, 50.0],
  ["TopMetal1", 397.08, 50.0],
  ["TopMetal1", 472.68, 50.0],
  ["TopMetal1", 548.28, 50.0],
  ["TopMetal1", 623.88, 50.0],
  ["TopMetal1", 699.48, 50.0],
  ["TopMetal1", 775.08, 50.0],
  ["TopMetal1", 850.68, 50.0],
  ["TopMetal1", 926.28, 50.0],
  ["TopMetal1", 1001.88, 50.0],
  ["TopMetal1", 1077.48, 50.0],
  ["TopMetal1", 1153.08, 50.0],
  ["TopMetal1", 1228.68, 50.0],
  ["TopMetal1", 1304.28, 50.0],
  ["TopMetal1", 1379.88, 50.0],
  ["TopMetal1", 1455.48, 50.0],
  ["TopMetal1", 1531.08, 50.0],
  ["TopMetal1", 1606.68, 50.0],
  ["TopMetal1", 1682.28, 50.0],
  ["TopMetal1", 1757.88, 50.0],
  ["TopMetal1", 1833.48, 50.0],
  ["TopMetal1", 1909.08, 50.0],
  ["TopMetal1", 1984.68, 50.0],
  ["TopMetal1", 2060.28, 50.0],
  ["TopMetal1", 2135.88, 50.0],
  ["TopMetal1", 2211.48, 50.0],
  ["TopMetal1", 2287.08, 50.0],
  ["TopMetal1", 2362.68, 50.0],
  ["TopMetal1", 2438.28, 50.0],
  ["TopMetal1", 2513.88, 50.0],
  ["TopMetal1", 2589.48, 50.0],
  ["TopMetal1", 2665.08, 50.0],
  ["TopMetal1", 19.08, 250.0],
  ["TopMetal1", 94.68, 250.0],
  ["TopMetal1", 170.28, 250.0],
  ["TopMetal1", 245.88, 250.0],
  ["TopMetal1", 321.48, 250.0],
  ["TopMetal1", 397.08, 250.0],
  ["TopMetal1", 472.68, 250.0],
  ["TopMetal1", 548.28, 250.0],
  ["TopMetal1", 623.88, 250.0],
  ["TopMetal1", 699.48, 250.0],
  ["TopMetal1", 775.08, 250.0],
  ["TopMetal1", 850.68, 250.0],
  ["TopMetal1", 926.28, 250.0],
  ["TopMetal1", 1001.88, 250.0],
  ["TopMetal1", 1077.48, 250.0],
  ["TopMetal1", 1153.08, 250.0],
  ["TopMetal1", 1228.68, 250.0],
  ["TopMetal1", 1304.28, 250.0],
  ["TopMetal1", 1379.88, 250.0],
  ["TopMetal1", 1455.48, 250.0],
  ["TopMetal1", 1531.08, 250.0],
  ["TopMetal1", 1606.68, 250.0],
  ["TopMetal1", 1682.28, 250.0],
  ["TopMetal1", 1757.88, 250.0],
  ["TopMetal1", 1833.48, 250.0],
  ["TopMetal1", 1909.08, 250.0],
  ["TopMetal1", 1984.68, 250.0],
  ["TopMetal1", 2060.28, 250.0],
  ["TopMetal1", 2135.88, 250.0],
  ["TopMetal1", 2211.48, 250.0],
  ["TopMetal1", 2287.08, 250.0],
  ["TopMetal1", 2362.68, 250.0],
  ["TopMetal1", 2438.28, 250.0],
  ["TopMetal1", 2513.88, 250.0],
  ["TopMetal1", 2589.48, 250.0],
  ["TopMetal1", 2665.08, 250.0],
  ["TopMetal1", 19.08, 450.0],
  ["TopMetal1", 94.68, 450.0],
  ["TopMetal1", 170.28, 450.0],
  ["TopMetal1", 245.88, 450.0],
  ["TopMetal1", 321.48, 450.0],
  ["TopMetal1", 397.08, 450.0],
  ["TopMetal1", 472.68, 450.0],
  ["TopMetal1", 548.28, 450.0],
  ["TopMetal1", 623.88, 450.0],
  ["TopMetal1", 699.48, 450.0],
  ["TopMetal1", 775.08, 450.0],
  ["TopMetal1", 850.68, 450.0],
  ["TopMetal1", 926.28, 450.0],
  ["TopMetal1", 1001.88, 450.0],
  ["TopMetal1", 1077.48, 450.0],
  ["TopMetal1", 1153.08, 450.0],
  ["TopMetal1", 1228.68, 450.0],
  ["TopMetal1", 1304.28, 450.0],
  ["TopMetal1", 1379.88, 450.0],
  ["TopMetal1", 1455.48, 450.0],
  ["TopMetal1", 1531.08, 450.0],
  ["TopMetal1", 1606.68, 450.0],
  ["TopMetal1", 1682.28, 450.0],
  ["TopMetal1", 1757.88, 450.0],
  ["TopMetal1", 1833.48, 450.0],
  ["TopMetal1", 1909.08, 450.0],
  ["TopMetal1", 1984.68, 450.0],
  ["TopMetal1", 2060.28, 450.0],
  ["TopMetal1", 2135.88, 450.0],
  ["TopMetal1", 2211.48, 450.0],
  ["TopMetal1", 2287.08, 450.0],
  ["TopMetal1", 2362.68, 450.0],
  ["TopMetal1", 2438.28, 450.0],
  ["TopMetal1", 2513.88, 450.0],
  ["TopMetal1", 2589.48, 450.0],
  ["TopMetal1", 2665.08, 450.0],
  ["TopMetal1", 19.08, 650.0],
  ["TopMetal1", 94.68, 650.0],
  ["TopMetal1", 170.28, 650.0],
  ["TopMetal1", 245.88, 650.0],
  ["TopMetal1", 321.48, 650.0],
  ["TopMetal1", 397.08, 650.0],
  ["TopMetal1", 472.68, 650.0],
  ["TopMetal1", 548.28, 650.0],
  ["TopMetal1", 623.88, 650.0],
  ["TopMetal1", 699.48, 650.0],
  ["TopMetal1", 775.08, 650.0],
  ["TopMetal1", 850.68, 650.0],
  ["TopMetal1", 926.28, 650.0],
  ["TopMetal1", 1001.88, 650.0],
  ["TopMetal1", 1077.48, 650.0],
  ["TopMetal1", 1153.08, 650.0],
  ["TopMetal1", 1228.68, 650.0],
  ["TopMetal1", 1304.28, 650.0],
  ["TopMetal1", 1379.88, 650.0],
  ["TopMetal1", 1455.48, 650.0],
  ["TopMetal1", 1531.08, 650.0],
  ["TopMetal1", 1606.68, 650.0],
  ["TopMetal1", 1682.28, 650.0],
  ["TopMetal1", 1757.88, 650.0],
  ["TopMetal1", 1833.48, 650.0],
  ["TopMetal1", 1909.08, 650.0],
  ["TopMetal1", 1984.68, 650.0],
  ["TopMetal1", 2060.28, 650.0],
  ["TopMetal1", 2135.88, 650.0],
  ["TopMetal1", 2211.48, 650.0],
  ["TopMetal1", 2287.08, 650.0],
  ["TopMetal1", 2362.68, 650.0],
  ["TopMetal1", 2438.28, 650.0],
  ["TopMetal1", 2513.88, 650.0],
  ["TopMetal1", 2589.48, 650.0],
  ["TopMetal1", 2665.08, 650.0],
  ["TopMetal1", 19.08, 850.0],
  ["TopMetal1", 94.68, 850.0],
  ["TopMetal1", 170.28, 850.0],
  ["TopMetal1", 245.88, 850.0],
  ["TopMetal1", 321.48, 850.0],
  ["TopMetal1", 397.08, 850.0],
  ["TopMetal1", 472.68, 850.0],
  ["TopMetal1", 548.28, 850.0],
  ["TopMetal1", 623.88, 850.0],
  ["TopMetal1", 699.48, 850.0],
  ["TopMetal1", 775.08, 850.0],
  ["TopMetal1", 850.68, 850.0],
  ["TopMetal1", 926.28, 850.0],
  ["TopMetal1", 1001.88, 850.0],
  ["TopMetal1", 1077.48, 850.0],
  ["TopMetal1", 1153.08, 850.0],
  ["TopMetal1", 1228.68, 850.0],
  ["TopMetal1", 1304.28, 850.0],
  ["TopMetal1", 1379.88, 850.0],
  ["TopMetal1", 1455.48, 850.0],
  ["TopMetal1", 1531.08, 850.0],
  ["TopMetal1", 1606.68, 850.0],
  ["TopMetal1", 1682.28, 850.0],
  ["TopMetal1", 1757.88, 850.0],
  ["TopMetal1", 1833.48, 850.0],
  ["TopMetal1", 1909.08, 850.0],
  ["TopMetal1", 1984.68, 850.0],
  ["TopMetal1", 2060.28, 850.0],
  ["TopMetal1", 2135.88, 850.0],
  ["TopMetal1", 2211.48, 850.0],
  ["TopMetal1", 2287.08, 850.0],
  ["TopMetal1", 2362.68, 850.0],
  ["TopMetal1", 2438.28, 850.0],
  ["TopMetal1", 2513.88, 850.0],
  ["TopMetal1", 2589.48, 850.0],
  ["TopMetal1", 2665.08, 850.0],
  ["TopMetal1", 19.08, 1050.0],
  ["TopMetal1", 94.68, 1050.0],
  ["TopMetal1", 170.28, 1050.0],
  ["TopMetal1", 245.88, 1050.0],
  ["TopMetal1", 321.48, 1050.0],
  ["TopMetal1", 397.08, 1050.0],
  ["TopMetal1", 472.68, 1050.0],
  ["TopMetal1", 548.28, 1050.0],
  ["TopMetal1", 623.88, 1050.0],
  ["TopMetal1", 699.48, 1050.0],
  ["TopMetal1", 775.08, 1050.0],
  ["TopMetal1", 850.68, 1050.0],
  ["TopMetal1", 926.28, 1050.0],
  ["TopMetal1", 1001.88, 1050.0],
  ["TopMetal1", 1077.48, 1050.0],
  ["TopMetal1", 1153.08, 1050.0],
  ["TopMetal1", 1228.68, 1050.0],
  ["TopMetal1", 1304.28, 1050.0],
  ["TopMetal1", 1379.88, 1050.0],
  ["TopMetal1", 1455.48, 1050.0],
  ["TopMetal1", 1531.08, 1050.0],
  ["TopMetal1", 1606.68, 1050.0],
  ["TopMetal1", 1682.28, 1050.0],
  ["TopMetal1", 1757.88, 1050.0],
  ["TopMetal1", 1833.48, 1050.0],
  ["TopMetal1", 1909.08, 1050.0],
  ["TopMetal1", 1984.68, 1050.0],
  ["TopMetal1", 2060.28, 1050.0],
  ["TopMetal1", 2135.88, 1050.0],
  ["TopMetal1", 2211.48, 1050.0],
  ["TopMetal1", 2287.08, 1050.0],
  ["TopMetal1", 2362.68, 1050.0],
  ["TopMetal1", 2438.28, 1050.0],
  ["TopMetal1", 2513.88, 1050.0],
  ["TopMetal1", 2589.48, 1050.0],
  ["TopMetal1", 2665.08, 1050.0],
  ["TopMetal1", 19.08, 1250.0],
  ["TopMetal1", 94.68, 1250.0],
  ["TopMetal1", 170.28, 1250.0],
  ["TopMetal1", 245.88, 1250.0],
  ["TopMetal1", 321.48, 1250.0],
  ["TopMetal1", 397.08, 1250.0],
  ["TopMetal1", 472.68, 1250.0],
  ["TopMetal1", 548.28, 1250.0],
  ["TopMetal1", 623.88, 1250.0],
  ["TopMetal1", 699.48, 1250.0],
  ["TopMetal1", 775.08, 1250.0],
  ["TopMetal1", 850.68, 1250.0],
  ["TopMetal1", 926.28, 1250.0],
  ["TopMetal1", 1001.88, 1250.0],
  ["TopMetal1", 1077.48, 1250.0],
  ["TopMetal1", 1153.08, 1250.0],
  ["TopMetal1", 1228.68, 1250.0],
  ["TopMetal1", 1304.28, 1250.0],
  ["TopMetal1", 1379.88, 1250.0],
  ["TopMetal1", 1455.48, 1250.0],
  ["TopMetal1", 1531.08, 1250.0],
  ["TopMetal1", 1606.68, 1250.0],
  ["TopMetal1", 1682.28, 1250.0],
  ["TopMetal1", 1757.88, 1250.0],
  ["TopMetal1", 1833.48, 1250.0],
  ["TopMetal1", 1909.08, 1250.0],
  ["TopMetal1", 1984.68, 1250.0],
  ["TopMetal1", 2060.28, 1250.0],
  ["TopMetal1", 2135.88, 1250.0],
  ["TopMetal1", 2211.48, 1250.0],
  ["TopMetal1", 2287.08, 1250.0],
  ["TopMetal1", 2362.68, 1250.0],
  ["TopMetal1", 2438.28, 1250.0],
  ["TopMetal1", 2513.88, 1250.0],
  ["TopMetal1", 2589.48, 1250.0],
  ["TopMetal1", 2665.08, 1250.0],
  ["TopMetal1", 19.08, 1450.0],
  ["TopMetal1", 94.68, 1450.0],
  ["TopMetal1", 170.28, 1450.0],
  ["TopMetal1", 245.88, 1450.0],
  ["TopMetal1", 321.48, 1450.0],
  ["TopMetal1", 397.08, 1450.0],
  ["TopMetal1", 472.68, 1450.0],
  ["TopMetal1", 548.28, 1450.0],
  ["TopMetal1", 623.88, 1450.0],
  ["TopMetal1", 699.48, 1450.0],
  ["TopMetal1", 775.08, 1450.0],
  ["TopMetal1", 850.68, 1450.0],
  ["TopMetal1", 926.28, 1450.0],
  ["TopMetal1", 1001.88, 1450.0],
  ["TopMetal1", 1077.48, 1450.0],
  ["TopMetal1", 1153.08, 1450.0],
  ["TopMetal1", 1228.68, 1450.0],
  ["TopMetal1", 1304.28, 1450.0],
  ["TopMetal1", 1379.88, 1450.0],
  ["TopMetal1", 1455.48, 1450.0],
  ["TopMetal1", 1531.08, 1450.0],
  ["TopMetal1", 1606.68, 1450.0],
  ["TopMetal1", 1682.28, 1450.0],
  ["TopMetal1", 1757.88, 1450.0],
  ["TopMetal1", 1833.48, 1450.0],
  ["TopMetal1", 1909.08, 1450.0],
  ["TopMetal1", 1984.68, 1450.0],
  ["TopMetal1", 2060.28, 1450.0],
  ["TopMetal1", 2135.88, 1450.0],
  ["TopMetal1", 2211.48, 1450.0],
  ["TopMetal1", 2287.08, 1450.0],
  ["TopMetal1", 2362.68, 1450.0],
  ["TopMetal1", 2438.28, 1450.0],
  ["TopMetal1", 2513.88, 1450.0],
  ["TopMetal1", 2589.48, 1450.0],
  ["TopMetal1", 2665.08, 1450.0],
  ["TopMetal1", 19.08, 1650.0],
  ["TopMetal1", 94.68, 1650.0],
  ["TopMetal1", 170.28, 1650.0],
  ["TopMetal1", 245.88, 1650.0],
  ["TopMetal1", 321.48, 1650.0],
  ["TopMetal1", 397.08, 1650.0],
  ["TopMetal1", 472.68, 1650.0],
  ["TopMetal1", 548.28, 1650.0],
  ["TopMetal1", 623.88, 1650.0],
  ["TopMetal1", 699.48, 1650.0],
  ["TopMetal1", 775.08, 1650.0],
  ["TopMetal1", 850.68, 1650.0],
  ["TopMetal1", 926.28, 1650.0],
  ["TopMetal1", 1001.88, 1650.0],
  ["TopMetal1", 1077.48, 1650.0],
  ["TopMetal1", 1153.08, 1650.0],
  ["TopMetal1", 1228.68, 1650.0],
  ["TopMetal1", 1304.28, 1650.0],
  ["TopMetal1", 1379.88, 1650.0],
  ["TopMetal1", 1455.48, 1650.0],
  ["TopMetal1", 1531.08, 1650.0],
  ["TopMetal1", 1606.68, 1650.0],
  ["TopMetal1", 1682.28, 1650.0],
  ["TopMetal1", 1757.88, 1650.0],
  ["TopMetal1", 1833.48, 1650.0],
  ["TopMetal1", 1909.08, 1650.0],
  ["TopMetal1", 1984.68, 1650.0],
  ["TopMetal1", 2060.28, 1650.0],
  ["TopMetal1", 2135.88, 1650.0],
  ["TopMetal1", 2211.48, 1650.0],
  ["TopMetal1", 2287.08, 1650.0],
  ["TopMetal1", 2362.68, 1650.0],
  ["TopMetal1", 2438.28, 1650.0],
  ["TopMetal1", 2513.88, 1650.0],
  ["TopMetal1", 2589.48, 1650.0],
  ["TopMetal1", 2665.08, 1650.0],
  ["TopMetal1", 19.08, 1850.0],
  ["TopMetal1", 94.68, 1850.0],
  ["TopMetal1", 170.28, 1850.0],
  ["TopMetal1", 245.88, 1850.0],
  ["TopMetal1", 321.48, 1850.0],
  ["TopMetal1", 397.08, 1850.0],
  ["TopMetal1", 472.68, 1850.0],
  ["TopMetal1", 548.28, 1850.0],
  ["TopMetal1", 623.88, 1850.0],
  ["TopMetal1", 699.48, 1850.0],
  ["TopMetal1", 775.08, 1850.0],
  ["TopMetal1", 850.68, 1850.0],
  ["TopMetal1", 926.28, 1850.0],
  ["TopMetal1", 1001.88, 1850.0],
  ["TopMetal1", 1077.48, 1850.0],
  ["TopMetal1", 1153.08, 1850.0],
  ["TopMetal1", 1228.68, 1850.0],
  ["TopMetal1", 1304.28, 1850.0],
  ["TopMetal1", 1379.88, 1850.0],
  ["TopMetal1", 1455.48, 1850.0],
  ["TopMetal1", 1531.08, 1850.0],
  ["TopMetal1", 1606.68, 1850.0],
  ["TopMetal1", 1682.28, 1850.0],
  ["TopMetal1", 1757.88, 1850.0],
  ["TopMetal1", 1833.48, 1850.0],
  ["TopMetal1", 1909.08, 1850.0],
  ["TopMetal1", 1984.68, 1850.0],
  ["TopMetal1", 2060.28, 1850.0],
  ["TopMetal1", 2135.88, 1850.0],
  ["TopMetal1", 2211.48, 1850.0],
  ["TopMetal1", 2287.08, 1850.0],
  ["TopMetal1", 2362.68, 1850.0],
  ["TopMetal1", 2438.28, 1850.0],
  ["TopMetal1", 2513.88, 1850.0],
  ["TopMetal1", 2589.48, 1850.0],
  ["TopMetal1", 2665.08, 1850.0],
  ["TopMetal1", 19.08, 2050.0],
  ["TopMetal1", 94.68, 2050.0],
  ["TopMetal1", 170.28, 2050.0],
  ["TopMetal1", 245.88, 2050.0],
  ["TopMetal1", 321.48, 2050.0],
  ["TopMetal1", 397.08, 2050.0],
  ["TopMetal1", 472.68, 2050.0],
  ["TopMetal1", 548.28, 2050.0],
  ["TopMetal1", 623.88, 2050.0],
  ["TopMetal1", 699.48, 2050.0],
  ["TopMetal1", 775.08, 2050.0],
  ["TopMetal1", 850.68, 2050.0],
  ["TopMetal1", 926.28, 2050.0],
  ["TopMetal1", 1001.88, 2050.0],
  ["TopMetal1", 1077.48, 2050.0],
  ["TopMetal1", 1153.08, 2050.0],
  ["TopMetal1", 1228.68, 2050.0],
  ["TopMetal1", 1304.28, 2050.0],
  ["TopMetal1", 1379.88, 2050.0],
  ["TopMetal1", 1455.48, 2050.0],
  ["TopMetal1", 1531.08, 2050.0],
  ["TopMetal1", 1606.68, 2050.0],
  ["TopMetal1", 1682.28, 2050.0],
  ["TopMetal1", 1757.88, 2050.0],
  ["TopMetal1", 1833.48, 2050.0],
  ["TopMetal1", 1909.08, 2050.0],
  ["TopMetal1", 1984.68, 2050.0],
  ["TopMetal1", 2060.28, 2050.0],
  ["TopMetal1", 2135.88, 2050.0],
  ["TopMetal1", 2211.48, 2050.0],
  ["TopMetal1", 2287.08, 2050.0],
  ["TopMetal1", 2362.68, 2050.0],
  ["TopMetal1", 2438.28, 2050.0],
  ["TopMetal1", 2513.88, 2050.0],
  ["TopMetal1", 2589.48, 2050.0],
  ["TopMetal1", 2665.08, 2050.0],
]
