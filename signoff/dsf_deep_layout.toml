# layout-side settings of the derivative's sign-off

[decks]
# The extra rules run on one core for over an hour at this size, so they are left to the release run.
extra_rules = false

# The chip's TopMetal2 straps are taken as horizontal, VDD and VSS alternating, each net every 150 um,
# and each feeds the block only where it crosses a TopMetal1 stripe of its own net.
# feed points below are written by flow/power_sources.py from the final DEF
[power]
sources.VDD = [
    ["TopMetal1", 77.80, 37.50],
    ["TopMetal1", 77.80, 187.50],
    ["TopMetal1", 77.80, 337.50],
    ["TopMetal1", 77.80, 487.50],
    ["TopMetal1", 77.80, 637.50],
    ["TopMetal1", 77.80, 787.50],
    ["TopMetal1", 77.80, 937.50],
    ["TopMetal1", 77.80, 1087.50],
    ["TopMetal1", 77.80, 1237.50],
    ["TopMetal1", 77.80, 1387.50],
    ["TopMetal1", 77.80, 1537.50],
    ["TopMetal1", 153.40, 37.50],
    ["TopMetal1", 153.40, 187.50],
    ["TopMetal1", 153.40, 337.50],
    ["TopMetal1", 153.40, 487.50],
    ["TopMetal1", 153.40, 637.50],
    ["TopMetal1", 153.40, 787.50],
    ["TopMetal1", 153.40, 937.50],
    ["TopMetal1", 153.40, 1087.50],
    ["TopMetal1", 153.40, 1237.50],
    ["TopMetal1", 153.40, 1387.50],
    ["TopMetal1", 153.40, 1537.50],
    ["TopMetal1", 229.00, 37.50],
    ["TopMetal1", 229.00, 187.50],
    ["TopMetal1", 229.00, 337.50],
    ["TopMetal1", 229.00, 487.50],
    ["TopMetal1", 229.00, 637.50],
    ["TopMetal1", 229.00, 787.50],
    ["TopMetal1", 229.00, 937.50],
    ["TopMetal1", 229.00, 1087.50],
    ["TopMetal1", 229.00, 1237.50],
    ["TopMetal1", 229.00, 1387.50],
    ["TopMetal1", 229.00, 1537.50],
    ["TopMetal1", 304.60, 37.50],
    ["TopMetal1", 304.60, 187.50],
    ["TopMetal1", 304.60, 337.50],
    ["TopMetal1", 304.60, 487.50],
    ["TopMetal1", 304.60, 637.50],
    ["TopMetal1", 304.60, 787.50],
    ["TopMetal1", 304.60, 937.50],
    ["TopMetal1", 304.60, 1087.50],
    ["TopMetal1", 304.60, 1237.50],
    ["TopMetal1", 304.60, 1387.50],
    ["TopMetal1", 304.60, 1537.50],
    ["TopMetal1", 380.20, 37.50],
    ["TopMetal1", 380.20, 187.50],
    ["TopMetal1", 380.20, 337.50],
    ["TopMetal1", 380.20, 487.50],
    ["TopMetal1", 380.20, 637.50],
    ["TopMetal1", 380.20, 787.50],
    ["TopMetal1", 380.20, 937.50],
    ["TopMetal1", 380.20, 1087.50],
    ["TopMetal1", 380.20, 1237.50],
    ["TopMetal1", 380.20, 1387.50],
    ["TopMetal1", 380.20, 1537.50],
    ["TopMetal1", 455.80, 37.50],
    ["TopMetal1", 455.80, 187.50],
    ["TopMetal1", 455.80, 337.50],
    ["TopMetal1", 455.80, 487.50],
    ["TopMetal1", 455.80, 637.50],
    ["TopMetal1", 455.80, 787.50],
    ["TopMetal1", 455.80, 937.50],
    ["TopMetal1", 455.80, 1087.50],
    ["TopMetal1", 455.80, 1237.50],
    ["TopMetal1", 455.80, 1387.50],
    ["TopMetal1", 455.80, 1537.50],
    ["TopMetal1", 531.40, 37.50],
    ["TopMetal1", 531.40, 187.50],
    ["TopMetal1", 531.40, 337.50],
    ["TopMetal1", 531.40, 487.50],
    ["TopMetal1", 531.40, 637.50],
    ["TopMetal1", 531.40, 787.50],
    ["TopMetal1", 531.40, 937.50],
    ["TopMetal1", 531.40, 1087.50],
    ["TopMetal1", 531.40, 1237.50],
    ["TopMetal1", 531.40, 1387.50],
    ["TopMetal1", 531.40, 1537.50],
    ["TopMetal1", 607.00, 37.50],
    ["TopMetal1", 607.00, 187.50],
    ["TopMetal1", 607.00, 337.50],
    ["TopMetal1", 607.00, 487.50],
    ["TopMetal1", 607.00, 637.50],
    ["TopMetal1", 607.00, 787.50],
    ["TopMetal1", 607.00, 937.50],
    ["TopMetal1", 607.00, 1087.50],
    ["TopMetal1", 607.00, 1237.50],
    ["TopMetal1", 607.00, 1387.50],
    ["TopMetal1", 607.00, 1537.50],
    ["TopMetal1", 682.60, 37.50],
    ["TopMetal1", 682.60, 187.50],
    ["TopMetal1", 682.60, 337.50],
    ["TopMetal1", 682.60, 487.50],
    ["TopMetal1", 682.60, 637.50],
    ["TopMetal1", 682.60, 787.50],
    ["TopMetal1", 682.60, 937.50],
    ["TopMetal1", 682.60, 1087.50],
    ["TopMetal1", 682.60, 1237.50],
    ["TopMetal1", 682.60, 1387.50],
    ["TopMetal1", 682.60, 1537.50],
    ["TopMetal1", 758.20, 37.50],
    ["TopMetal1", 758.20, 187.50],
    ["TopMetal1", 758.20, 337.50],
    ["TopMetal1", 758.20, 487.50],
    ["TopMetal1", 758.20, 637.50],
    ["TopMetal1", 758.20, 787.50],
    ["TopMetal1", 758.20, 937.50],
    ["TopMetal1", 758.20, 1087.50],
    ["TopMetal1", 758.20, 1237.50],
    ["TopMetal1", 758.20, 1387.50],
    ["TopMetal1", 758.20, 1537.50],
    ["TopMetal1", 833.80, 37.50],
    ["TopMetal1", 833.80, 187.50],
    ["TopMetal1", 833.80, 337.50],
    ["TopMetal1", 833.80, 487.50],
    ["TopMetal1", 833.80, 637.50],
    ["TopMetal1", 833.80, 787.50],
    ["TopMetal1", 833.80, 937.50],
    ["TopMetal1", 833.80, 1087.50],
    ["TopMetal1", 833.80, 1237.50],
    ["TopMetal1", 833.80, 1387.50],
    ["TopMetal1", 833.80, 1537.50],
    ["TopMetal1", 909.40, 37.50],
    ["TopMetal1", 909.40, 187.50],
    ["TopMetal1", 909.40, 337.50],
    ["TopMetal1", 909.40, 487.50],
    ["TopMetal1", 909.40, 637.50],
    ["TopMetal1", 909.40, 787.50],
    ["TopMetal1", 909.40, 937.50],
    ["TopMetal1", 909.40, 1087.50],
    ["TopMetal1", 909.40, 1237.50],
    ["TopMetal1", 909.40, 1387.50],
    ["TopMetal1", 909.40, 1537.50],
    ["TopMetal1", 985.00, 37.50],
    ["TopMetal1", 985.00, 187.50],
    ["TopMetal1", 985.00, 337.50],
    ["TopMetal1", 985.00, 487.50],
    ["TopMetal1", 985.00, 637.50],
    ["TopMetal1", 985.00, 787.50],
    ["TopMetal1", 985.00, 937.50],
    ["TopMetal1", 985.00, 1087.50],
    ["TopMetal1", 985.00, 1237.50],
    ["TopMetal1", 985.00, 1387.50],
    ["TopMetal1", 985.00, 1537.50],
    ["TopMetal1", 1060.60, 37.50],
    ["TopMetal1", 1060.60, 187.50],
    ["TopMetal1", 1060.60, 337.50],
    ["TopMetal1", 1060.60, 487.50],
    ["TopMetal1", 1060.60, 637.50],
    ["TopMetal1", 1060.60, 787.50],
    ["TopMetal1", 1060.60, 937.50],
    ["TopMetal1", 1060.60, 1087.50],
    ["TopMetal1", 1060.60, 1237.50],
    ["TopMetal1", 1060.60, 1387.50],
    ["TopMetal1", 1060.60, 1537.50],
    ["TopMetal1", 1136.20, 37.50],
    ["TopMetal1", 1136.20, 187.50],
    ["TopMetal1", 1136.20, 337.50],
    ["TopMetal1", 1136.20, 487.50],
    ["TopMetal1", 1136.20, 637.50],
    ["TopMetal1", 1136.20, 787.50],
    ["TopMetal1", 1136.20, 937.50],
    ["TopMetal1", 1136.20, 1087.50],
    ["TopMetal1", 1136.20, 1237.50],
    ["TopMetal1", 1136.20, 1387.50],
    ["TopMetal1", 1136.20, 1537.50],
    ["TopMetal1", 1211.80, 37.50],
    ["TopMetal1", 1211.80, 187.50],
    ["TopMetal1", 1211.80, 337.50],
    ["TopMetal1", 1211.80, 487.50],
    ["TopMetal1", 1211.80, 637.50],
    ["TopMetal1", 1211.80, 787.50],
    ["TopMetal1", 1211.80, 937.50],
    ["TopMetal1", 1211.80, 1087.50],
    ["TopMetal1", 1211.80, 1237.50],
    ["TopMetal1", 1211.80, 1387.50],
    ["TopMetal1", 1211.80, 1537.50],
    ["TopMetal1", 1287.40, 37.50],
    ["TopMetal1", 1287.40, 187.50],
    ["TopMetal1", 1287.40, 337.50],
    ["TopMetal1", 1287.40, 487.50],
    ["TopMetal1", 1287.40, 637.50],
    ["TopMetal1", 1287.40, 787.50],
    ["TopMetal1", 1287.40, 937.50],
    ["TopMetal1", 1287.40, 1087.50],
    ["TopMetal1", 1287.40, 1237.50],
    ["TopMetal1", 1287.40, 1387.50],
    ["TopMetal1", 1287.40, 1537.50],
    ["TopMetal1", 1363.00, 37.50],
    ["TopMetal1", 1363.00, 187.50],
    ["TopMetal1", 1363.00, 337.50],
    ["TopMetal1", 1363.00, 487.50],
    ["TopMetal1", 1363.00, 637.50],
    ["TopMetal1", 1363.00, 787.50],
    ["TopMetal1", 1363.00, 937.50],
    ["TopMetal1", 1363.00, 1087.50],
    ["TopMetal1", 1363.00, 1237.50],
    ["TopMetal1", 1363.00, 1387.50],
    ["TopMetal1", 1363.00, 1537.50],
    ["TopMetal1", 1438.60, 37.50],
    ["TopMetal1", 1438.60, 187.50],
    ["TopMetal1", 1438.60, 337.50],
    ["TopMetal1", 1438.60, 487.50],
    ["TopMetal1", 1438.60, 637.50],
    ["TopMetal1", 1438.60, 787.50],
    ["TopMetal1", 1438.60, 937.50],
    ["TopMetal1", 1438.60, 1087.50],
    ["TopMetal1", 1438.60, 1237.50],
    ["TopMetal1", 1438.60, 1387.50],
    ["TopMetal1", 1438.60, 1537.50],
    ["TopMetal1", 1514.20, 37.50],
    ["TopMetal1", 1514.20, 187.50],
    ["TopMetal1", 1514.20, 337.50],
    ["TopMetal1", 1514.20, 487.50],
    ["TopMetal1", 1514.20, 637.50],
    ["TopMetal1", 1514.20, 787.50],
    ["TopMetal1", 1514.20, 937.50],
    ["TopMetal1", 1514.20, 1087.50],
    ["TopMetal1", 1514.20, 1237.50],
    ["TopMetal1", 1514.20, 1387.50],
    ["TopMetal1", 1514.20, 1537.50],
    ["TopMetal1", 1589.80, 37.50],
    ["TopMetal1", 1589.80, 187.50],
    ["TopMetal1", 1589.80, 337.50],
    ["TopMetal1", 1589.80, 487.50],
    ["TopMetal1", 1589.80, 637.50],
    ["TopMetal1", 1589.80, 787.50],
    ["TopMetal1", 1589.80, 937.50],
    ["TopMetal1", 1589.80, 1087.50],
    ["TopMetal1", 1589.80, 1237.50],
    ["TopMetal1", 1589.80, 1387.50],
    ["TopMetal1", 1589.80, 1537.50],
    ["TopMetal1", 1665.40, 37.50],
    ["TopMetal1", 1665.40, 187.50],
    ["TopMetal1", 1665.40, 337.50],
    ["TopMetal1", 1665.40, 487.50],
    ["TopMetal1", 1665.40, 637.50],
    ["TopMetal1", 1665.40, 787.50],
    ["TopMetal1", 1665.40, 937.50],
    ["TopMetal1", 1665.40, 1087.50],
    ["TopMetal1", 1665.40, 1237.50],
    ["TopMetal1", 1665.40, 1387.50],
    ["TopMetal1", 1665.40, 1537.50],
    ["TopMetal1", 1741.00, 37.50],
    ["TopMetal1", 1741.00, 187.50],
    ["TopMetal1", 1741.00, 337.50],
    ["TopMetal1", 1741.00, 487.50],
    ["TopMetal1", 1741.00, 637.50],
    ["TopMetal1", 1741.00, 787.50],
    ["TopMetal1", 1741.00, 937.50],
    ["TopMetal1", 1741.00, 1087.50],
    ["TopMetal1", 1741.00, 1237.50],
    ["TopMetal1", 1741.00, 1387.50],
    ["TopMetal1", 1741.00, 1537.50],
    ["TopMetal1", 1816.60, 37.50],
    ["TopMetal1", 1816.60, 187.50],
    ["TopMetal1", 1816.60, 337.50],
    ["TopMetal1", 1816.60, 487.50],
    ["TopMetal1", 1816.60, 637.50],
    ["TopMetal1", 1816.60, 787.50],
    ["TopMetal1", 1816.60, 937.50],
    ["TopMetal1", 1816.60, 1087.50],
    ["TopMetal1", 1816.60, 1237.50],
    ["TopMetal1", 1816.60, 1387.50],
    ["TopMetal1", 1816.60, 1537.50],
    ["TopMetal1", 1892.20, 37.50],
    ["TopMetal1", 1892.20, 187.50],
    ["TopMetal1", 1892.20, 337.50],
    ["TopMetal1", 1892.20, 487.50],
    ["TopMetal1", 1892.20, 637.50],
    ["TopMetal1", 1892.20, 787.50],
    ["TopMetal1", 1892.20, 937.50],
    ["TopMetal1", 1892.20, 1087.50],
    ["TopMetal1", 1892.20, 1237.50],
    ["TopMetal1", 1892.20, 1387.50],
    ["TopMetal1", 1892.20, 1537.50],
    ["TopMetal1", 1967.80, 37.50],
    ["TopMetal1", 1967.80, 187.50],
    ["TopMetal1", 1967.80, 337.50],
    ["TopMetal1", 1967.80, 487.50],
    ["TopMetal1", 1967.80, 637.50],
    ["TopMetal1", 1967.80, 787.50],
    ["TopMetal1", 1967.80, 937.50],
    ["TopMetal1", 1967.80, 1087.50],
    ["TopMetal1", 1967.80, 1237.50],
    ["TopMetal1", 1967.80, 1387.50],
    ["TopMetal1", 1967.80, 1537.50],
    ["TopMetal1", 2043.40, 37.50],
    ["TopMetal1", 2043.40, 187.50],
    ["TopMetal1", 2043.40, 337.50],
    ["TopMetal1", 2043.40, 487.50],
    ["TopMetal1", 2043.40, 637.50],
    ["TopMetal1", 2043.40, 787.50],
    ["TopMetal1", 2043.40, 937.50],
    ["TopMetal1", 2043.40, 1087.50],
    ["TopMetal1", 2043.40, 1237.50],
    ["TopMetal1", 2043.40, 1387.50],
    ["TopMetal1", 2043.40, 1537.50],
    ["TopMetal1", 2119.00, 37.50],
    ["TopMetal1", 2119.00, 187.50],
    ["TopMetal1", 2119.00, 337.50],
    ["TopMetal1", 2119.00, 487.50],
    ["TopMetal1", 2119.00, 637.50],
    ["TopMetal1", 2119.00, 787.50],
    ["TopMetal1", 2119.00, 937.50],
    ["TopMetal1", 2119.00, 1087.50],
    ["TopMetal1", 2119.00, 1237.50],
    ["TopMetal1", 2119.00, 1387.50],
    ["TopMetal1", 2119.00, 1537.50],
    ["TopMetal1", 2194.60, 37.50],
    ["TopMetal1", 2194.60, 187.50],
    ["TopMetal1", 2194.60, 337.50],
    ["TopMetal1", 2194.60, 487.50],
    ["TopMetal1", 2194.60, 637.50],
    ["TopMetal1", 2194.60, 787.50],
    ["TopMetal1", 2194.60, 937.50],
    ["TopMetal1", 2194.60, 1087.50],
    ["TopMetal1", 2194.60, 1237.50],
    ["TopMetal1", 2194.60, 1387.50],
    ["TopMetal1", 2194.60, 1537.50],
    ["TopMetal1", 2270.20, 37.50],
    ["TopMetal1", 2270.20, 187.50],
    ["TopMetal1", 2270.20, 337.50],
    ["TopMetal1", 2270.20, 487.50],
    ["TopMetal1", 2270.20, 637.50],
    ["TopMetal1", 2270.20, 787.50],
    ["TopMetal1", 2270.20, 937.50],
    ["TopMetal1", 2270.20, 1087.50],
    ["TopMetal1", 2270.20, 1237.50],
    ["TopMetal1", 2270.20, 1387.50],
    ["TopMetal1", 2270.20, 1537.50],
]
sources.VSS = [
    ["TopMetal1", 40.00, 112.50],
    ["TopMetal1", 40.00, 262.50],
    ["TopMetal1", 40.00, 412.50],
    ["TopMetal1", 40.00, 562.50],
    ["TopMetal1", 40.00, 712.50],
    ["TopMetal1", 40.00, 862.50],
    ["TopMetal1", 40.00, 1012.50],
    ["TopMetal1", 40.00, 1162.50],
    ["TopMetal1", 40.00, 1312.50],
    ["TopMetal1", 40.00, 1462.50],
    ["TopMetal1", 115.60, 112.50],
    ["TopMetal1", 115.60, 262.50],
    ["TopMetal1", 115.60, 412.50],
    ["TopMetal1", 115.60, 562.50],
    ["TopMetal1", 115.60, 712.50],
    ["TopMetal1", 115.60, 862.50],
    ["TopMetal1", 115.60, 1012.50],
    ["TopMetal1", 115.60, 1162.50],
    ["TopMetal1", 115.60, 1312.50],
    ["TopMetal1", 115.60, 1462.50],
    ["TopMetal1", 191.20, 112.50],
    ["TopMetal1", 191.20, 262.50],
    ["TopMetal1", 191.20, 412.50],
    ["TopMetal1", 191.20, 562.50],
    ["TopMetal1", 191.20, 712.50],
    ["TopMetal1", 191.20, 862.50],
    ["TopMetal1", 191.20, 1012.50],
    ["TopMetal1", 191.20, 1162.50],
    ["TopMetal1", 191.20, 1312.50],
    ["TopMetal1", 191.20, 1462.50],
    ["TopMetal1", 266.80, 112.50],
    ["TopMetal1", 266.80, 262.50],
    ["TopMetal1", 266.80, 412.50],
    ["TopMetal1", 266.80, 562.50],
    ["TopMetal1", 266.80, 712.50],
    ["TopMetal1", 266.80, 862.50],
    ["TopMetal1", 266.80, 1012.50],
    ["TopMetal1", 266.80, 1162.50],
    ["TopMetal1", 266.80, 1312.50],
    ["TopMetal1", 266.80, 1462.50],
    ["TopMetal1", 342.40, 112.50],
    ["TopMetal1", 342.40, 262.50],
    ["TopMetal1", 342.40, 412.50],
    ["TopMetal1", 342.40, 562.50],
    ["TopMetal1", 342.40, 712.50],
    ["TopMetal1", 342.40, 862.50],
    ["TopMetal1", 342.40, 1012.50],
    ["TopMetal1", 342.40, 1162.50],
    ["TopMetal1", 342.40, 1312.50],
    ["TopMetal1", 342.40, 1462.50],
    ["TopMetal1", 418.00, 112.50],
    ["TopMetal1", 418.00, 262.50],
    ["TopMetal1", 418.00, 412.50],
    ["TopMetal1", 418.00, 562.50],
    ["TopMetal1", 418.00, 712.50],
    ["TopMetal1", 418.00, 862.50],
    ["TopMetal1", 418.00, 1012.50],
    ["TopMetal1", 418.00, 1162.50],
    ["TopMetal1", 418.00, 1312.50],
    ["TopMetal1", 418.00, 1462.50],
    ["TopMetal1", 493.60, 112.50],
    ["TopMetal1", 493.60, 262.50],
    ["TopMetal1", 493.60, 412.50],
    ["TopMetal1", 493.60, 562.50],
    ["TopMetal1", 493.60, 712.50],
    ["TopMetal1", 493.60, 862.50],
    ["TopMetal1", 493.60, 1012.50],
    ["TopMetal1", 493.60, 1162.50],
    ["TopMetal1", 493.60, 1312.50],
    ["TopMetal1", 493.60, 1462.50],
    ["TopMetal1", 569.20, 112.50],
    ["TopMetal1", 569.20, 262.50],
    ["TopMetal1", 569.20, 412.50],
    ["TopMetal1", 569.20, 562.50],
    ["TopMetal1", 569.20, 712.50],
    ["TopMetal1", 569.20, 862.50],
    ["TopMetal1", 569.20, 1012.50],
    ["TopMetal1", 569.20, 1162.50],
    ["TopMetal1", 569.20, 1312.50],
    ["TopMetal1", 569.20, 1462.50],
    ["TopMetal1", 644.80, 112.50],
    ["TopMetal1", 644.80, 262.50],
    ["TopMetal1", 644.80, 412.50],
    ["TopMetal1", 644.80, 562.50],
    ["TopMetal1", 644.80, 712.50],
    ["TopMetal1", 644.80, 862.50],
    ["TopMetal1", 644.80, 1012.50],
    ["TopMetal1", 644.80, 1162.50],
    ["TopMetal1", 644.80, 1312.50],
    ["TopMetal1", 644.80, 1462.50],
    ["TopMetal1", 720.40, 112.50],
    ["TopMetal1", 720.40, 262.50],
    ["TopMetal1", 720.40, 412.50],
    ["TopMetal1", 720.40, 562.50],
    ["TopMetal1", 720.40, 712.50],
    ["TopMetal1", 720.40, 862.50],
    ["TopMetal1", 720.40, 1012.50],
    ["TopMetal1", 720.40, 1162.50],
    ["TopMetal1", 720.40, 1312.50],
    ["TopMetal1", 720.40, 1462.50],
    ["TopMetal1", 796.00, 112.50],
    ["TopMetal1", 796.00, 262.50],
    ["TopMetal1", 796.00, 412.50],
    ["TopMetal1", 796.00, 562.50],
    ["TopMetal1", 796.00, 712.50],
    ["TopMetal1", 796.00, 862.50],
    ["TopMetal1", 796.00, 1012.50],
    ["TopMetal1", 796.00, 1162.50],
    ["TopMetal1", 796.00, 1312.50],
    ["TopMetal1", 796.00, 1462.50],
    ["TopMetal1", 871.60, 112.50],
    ["TopMetal1", 871.60, 262.50],
    ["TopMetal1", 871.60, 412.50],
    ["TopMetal1", 871.60, 562.50],
    ["TopMetal1", 871.60, 712.50],
    ["TopMetal1", 871.60, 862.50],
    ["TopMetal1", 871.60, 1012.50],
    ["TopMetal1", 871.60, 1162.50],
    ["TopMetal1", 871.60, 1312.50],
    ["TopMetal1", 871.60, 1462.50],
    ["TopMetal1", 947.20, 112.50],
    ["TopMetal1", 947.20, 262.50],
    ["TopMetal1", 947.20, 412.50],
    ["TopMetal1", 947.20, 562.50],
    ["TopMetal1", 947.20, 712.50],
    ["TopMetal1", 947.20, 862.50],
    ["TopMetal1", 947.20, 1012.50],
    ["TopMetal1", 947.20, 1162.50],
    ["TopMetal1", 947.20, 1312.50],
    ["TopMetal1", 947.20, 1462.50],
    ["TopMetal1", 1022.80, 112.50],
    ["TopMetal1", 1022.80, 262.50],
    ["TopMetal1", 1022.80, 412.50],
    ["TopMetal1", 1022.80, 562.50],
    ["TopMetal1", 1022.80, 712.50],
    ["TopMetal1", 1022.80, 862.50],
    ["TopMetal1", 1022.80, 1012.50],
    ["TopMetal1", 1022.80, 1162.50],
    ["TopMetal1", 1022.80, 1312.50],
    ["TopMetal1", 1022.80, 1462.50],
    ["TopMetal1", 1098.40, 112.50],
    ["TopMetal1", 1098.40, 262.50],
    ["TopMetal1", 1098.40, 412.50],
    ["TopMetal1", 1098.40, 562.50],
    ["TopMetal1", 1098.40, 712.50],
    ["TopMetal1", 1098.40, 862.50],
    ["TopMetal1", 1098.40, 1012.50],
    ["TopMetal1", 1098.40, 1162.50],
    ["TopMetal1", 1098.40, 1312.50],
    ["TopMetal1", 1098.40, 1462.50],
    ["TopMetal1", 1174.00, 112.50],
    ["TopMetal1", 1174.00, 262.50],
    ["TopMetal1", 1174.00, 412.50],
    ["TopMetal1", 1174.00, 562.50],
    ["TopMetal1", 1174.00, 712.50],
    ["TopMetal1", 1174.00, 862.50],
    ["TopMetal1", 1174.00, 1012.50],
    ["TopMetal1", 1174.00, 1162.50],
    ["TopMetal1", 1174.00, 1312.50],
    ["TopMetal1", 1174.00, 1462.50],
    ["TopMetal1", 1249.60, 112.50],
    ["TopMetal1", 1249.60, 262.50],
    ["TopMetal1", 1249.60, 412.50],
    ["TopMetal1", 1249.60, 562.50],
    ["TopMetal1", 1249.60, 712.50],
    ["TopMetal1", 1249.60, 862.50],
    ["TopMetal1", 1249.60, 1012.50],
    ["TopMetal1", 1249.60, 1162.50],
    ["TopMetal1", 1249.60, 1312.50],
    ["TopMetal1", 1249.60, 1462.50],
    ["TopMetal1", 1325.20, 112.50],
    ["TopMetal1", 1325.20, 262.50],
    ["TopMetal1", 1325.20, 412.50],
    ["TopMetal1", 1325.20, 562.50],
    ["TopMetal1", 1325.20, 712.50],
    ["TopMetal1", 1325.20, 862.50],
    ["TopMetal1", 1325.20, 1012.50],
    ["TopMetal1", 1325.20, 1162.50],
    ["TopMetal1", 1325.20, 1312.50],
    ["TopMetal1", 1325.20, 1462.50],
    ["TopMetal1", 1400.80, 112.50],
    ["TopMetal1", 1400.80, 262.50],
    ["TopMetal1", 1400.80, 412.50],
    ["TopMetal1", 1400.80, 562.50],
    ["TopMetal1", 1400.80, 712.50],
    ["TopMetal1", 1400.80, 862.50],
    ["TopMetal1", 1400.80, 1012.50],
    ["TopMetal1", 1400.80, 1162.50],
    ["TopMetal1", 1400.80, 1312.50],
    ["TopMetal1", 1400.80, 1462.50],
    ["TopMetal1", 1476.40, 112.50],
    ["TopMetal1", 1476.40, 262.50],
    ["TopMetal1", 1476.40, 412.50],
    ["TopMetal1", 1476.40, 562.50],
    ["TopMetal1", 1476.40, 712.50],
    ["TopMetal1", 1476.40, 862.50],
    ["TopMetal1", 1476.40, 1012.50],
    ["TopMetal1", 1476.40, 1162.50],
    ["TopMetal1", 1476.40, 1312.50],
    ["TopMetal1", 1476.40, 1462.50],
    ["TopMetal1", 1552.00, 112.50],
    ["TopMetal1", 1552.00, 262.50],
    ["TopMetal1", 1552.00, 412.50],
    ["TopMetal1", 1552.00, 562.50],
    ["TopMetal1", 1552.00, 712.50],
    ["TopMetal1", 1552.00, 862.50],
    ["TopMetal1", 1552.00, 1012.50],
    ["TopMetal1", 1552.00, 1162.50],
    ["TopMetal1", 1552.00, 1312.50],
    ["TopMetal1", 1552.00, 1462.50],
    ["TopMetal1", 1627.60, 112.50],
    ["TopMetal1", 1627.60, 262.50],
    ["TopMetal1", 1627.60, 412.50],
    ["TopMetal1", 1627.60, 562.50],
    ["TopMetal1", 1627.60, 712.50],
    ["TopMetal1", 1627.60, 862.50],
    ["TopMetal1", 1627.60, 1012.50],
    ["TopMetal1", 1627.60, 1162.50],
    ["TopMetal1", 1627.60, 1312.50],
    ["TopMetal1", 1627.60, 1462.50],
    ["TopMetal1", 1703.20, 112.50],
    ["TopMetal1", 1703.20, 262.50],
    ["TopMetal1", 1703.20, 412.50],
    ["TopMetal1", 1703.20, 562.50],
    ["TopMetal1", 1703.20, 712.50],
    ["TopMetal1", 1703.20, 862.50],
    ["TopMetal1", 1703.20, 1012.50],
    ["TopMetal1", 1703.20, 1162.50],
    ["TopMetal1", 1703.20, 1312.50],
    ["TopMetal1", 1703.20, 1462.50],
    ["TopMetal1", 1778.80, 112.50],
    ["TopMetal1", 1778.80, 262.50],
    ["TopMetal1", 1778.80, 412.50],
    ["TopMetal1", 1778.80, 562.50],
    ["TopMetal1", 1778.80, 712.50],
    ["TopMetal1", 1778.80, 862.50],
    ["TopMetal1", 1778.80, 1012.50],
    ["TopMetal1", 1778.80, 1162.50],
    ["TopMetal1", 1778.80, 1312.50],
    ["TopMetal1", 1778.80, 1462.50],
    ["TopMetal1", 1854.40, 112.50],
    ["TopMetal1", 1854.40, 262.50],
    ["TopMetal1", 1854.40, 412.50],
    ["TopMetal1", 1854.40, 562.50],
    ["TopMetal1", 1854.40, 712.50],
    ["TopMetal1", 1854.40, 862.50],
    ["TopMetal1", 1854.40, 1012.50],
    ["TopMetal1", 1854.40, 1162.50],
    ["TopMetal1", 1854.40, 1312.50],
    ["TopMetal1", 1854.40, 1462.50],
    ["TopMetal1", 1930.00, 112.50],
    ["TopMetal1", 1930.00, 262.50],
    ["TopMetal1", 1930.00, 412.50],
    ["TopMetal1", 1930.00, 562.50],
    ["TopMetal1", 1930.00, 712.50],
    ["TopMetal1", 1930.00, 862.50],
    ["TopMetal1", 1930.00, 1012.50],
    ["TopMetal1", 1930.00, 1162.50],
    ["TopMetal1", 1930.00, 1312.50],
    ["TopMetal1", 1930.00, 1462.50],
    ["TopMetal1", 2005.60, 112.50],
    ["TopMetal1", 2005.60, 262.50],
    ["TopMetal1", 2005.60, 412.50],
    ["TopMetal1", 2005.60, 562.50],
    ["TopMetal1", 2005.60, 712.50],
    ["TopMetal1", 2005.60, 862.50],
    ["TopMetal1", 2005.60, 1012.50],
    ["TopMetal1", 2005.60, 1162.50],
    ["TopMetal1", 2005.60, 1312.50],
    ["TopMetal1", 2005.60, 1462.50],
    ["TopMetal1", 2081.20, 112.50],
    ["TopMetal1", 2081.20, 262.50],
    ["TopMetal1", 2081.20, 412.50],
    ["TopMetal1", 2081.20, 562.50],
    ["TopMetal1", 2081.20, 712.50],
    ["TopMetal1", 2081.20, 862.50],
    ["TopMetal1", 2081.20, 1012.50],
    ["TopMetal1", 2081.20, 1162.50],
    ["TopMetal1", 2081.20, 1312.50],
    ["TopMetal1", 2081.20, 1462.50],
    ["TopMetal1", 2156.80, 112.50],
    ["TopMetal1", 2156.80, 262.50],
    ["TopMetal1", 2156.80, 412.50],
    ["TopMetal1", 2156.80, 562.50],
    ["TopMetal1", 2156.80, 712.50],
    ["TopMetal1", 2156.80, 862.50],
    ["TopMetal1", 2156.80, 1012.50],
    ["TopMetal1", 2156.80, 1162.50],
    ["TopMetal1", 2156.80, 1312.50],
    ["TopMetal1", 2156.80, 1462.50],
    ["TopMetal1", 2232.40, 112.50],
    ["TopMetal1", 2232.40, 262.50],
    ["TopMetal1", 2232.40, 412.50],
    ["TopMetal1", 2232.40, 562.50],
    ["TopMetal1", 2232.40, 712.50],
    ["TopMetal1", 2232.40, 862.50],
    ["TopMetal1", 2232.40, 1012.50],
    ["TopMetal1", 2232.40, 1162.50],
    ["TopMetal1", 2232.40, 1312.50],
    ["TopMetal1", 2232.40, 1462.50],
]
