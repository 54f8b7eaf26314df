# layout-side settings of the derivative's sign-off

[decks]
# The extra rules run on one core for over an hour at this size, so they are left to the release run.
extra_rules = false

# The chip's TopMetal2 straps are taken as horizontal, VDD and VSS alternating, each net every 150 um,
# and each feeds the block only where it crosses a TopMetal1 stripe of its own net.
# feed points below are written by flow/power_sources.py from the final DEF
[power]
sources.VDD = [
    ["TopMetal1", 82.12, 37.50],
    ["TopMetal1", 82.12, 187.50],
    ["TopMetal1", 82.12, 337.50],
    ["TopMetal1", 82.12, 487.50],
    ["TopMetal1", 82.12, 637.50],
    ["TopMetal1", 82.12, 787.50],
    ["TopMetal1", 82.12, 937.50],
    ["TopMetal1", 82.12, 1087.50],
    ["TopMetal1", 82.12, 1237.50],
    ["TopMetal1", 82.12, 1387.50],
    ["TopMetal1", 82.12, 1537.50],
    ["TopMetal1", 157.72, 37.50],
    ["TopMetal1", 157.72, 187.50],
    ["TopMetal1", 157.72, 337.50],
    ["TopMetal1", 157.72, 487.50],
    ["TopMetal1", 157.72, 637.50],
    ["TopMetal1", 157.72, 787.50],
    ["TopMetal1", 157.72, 937.50],
    ["TopMetal1", 157.72, 1087.50],
    ["TopMetal1", 157.72, 1237.50],
    ["TopMetal1", 157.72, 1387.50],
    ["TopMetal1", 157.72, 1537.50],
    ["TopMetal1", 233.32, 37.50],
    ["TopMetal1", 233.32, 187.50],
    ["TopMetal1", 233.32, 337.50],
    ["TopMetal1", 233.32, 487.50],
    ["TopMetal1", 233.32, 637.50],
    ["TopMetal1", 233.32, 787.50],
    ["TopMetal1", 233.32, 937.50],
    ["TopMetal1", 233.32, 1087.50],
    ["TopMetal1", 233.32, 1237.50],
    ["TopMetal1", 233.32, 1387.50],
    ["TopMetal1", 233.32, 1537.50],
    ["TopMetal1", 308.92, 37.50],
    ["TopMetal1", 308.92, 187.50],
    ["TopMetal1", 308.92, 337.50],
    ["TopMetal1", 308.92, 487.50],
    ["TopMetal1", 308.92, 637.50],
    ["TopMetal1", 308.92, 787.50],
    ["TopMetal1", 308.92, 937.50],
    ["TopMetal1", 308.92, 1087.50],
    ["TopMetal1", 308.92, 1237.50],
    ["TopMetal1", 308.92, 1387.50],
    ["TopMetal1", 308.92, 1537.50],
    ["TopMetal1", 384.52, 37.50],
    ["TopMetal1", 384.52, 187.50],
    ["TopMetal1", 384.52, 337.50],
    ["TopMetal1", 384.52, 487.50],
    ["TopMetal1", 384.52, 637.50],
    ["TopMetal1", 384.52, 787.50],
    ["TopMetal1", 384.52, 937.50],
    ["TopMetal1", 384.52, 1087.50],
    ["TopMetal1", 384.52, 1237.50],
    ["TopMetal1", 384.52, 1387.50],
    ["TopMetal1", 384.52, 1537.50],
    ["TopMetal1", 460.12, 37.50],
    ["TopMetal1", 460.12, 187.50],
    ["TopMetal1", 460.12, 337.50],
    ["TopMetal1", 460.12, 487.50],
    ["TopMetal1", 460.12, 637.50],
    ["TopMetal1", 460.12, 787.50],
    ["TopMetal1", 460.12, 937.50],
    ["TopMetal1", 460.12, 1087.50],
    ["TopMetal1", 460.12, 1237.50],
    ["TopMetal1", 460.12, 1387.50],
    ["TopMetal1", 460.12, 1537.50],
    ["TopMetal1", 535.72, 37.50],
    ["TopMetal1", 535.72, 187.50],
    ["TopMetal1", 535.72, 337.50],
    ["TopMetal1", 535.72, 487.50],
    ["TopMetal1", 535.72, 637.50],
    ["TopMetal1", 535.72, 787.50],
    ["TopMetal1", 535.72, 937.50],
    ["TopMetal1", 535.72, 1087.50],
    ["TopMetal1", 535.72, 1237.50],
    ["TopMetal1", 535.72, 1387.50],
    ["TopMetal1", 535.72, 1537.50],
    ["TopMetal1", 611.32, 37.50],
    ["TopMetal1", 611.32, 187.50],
    ["TopMetal1", 611.32, 337.50],
    ["TopMetal1", 611.32, 487.50],
    ["TopMetal1", 611.32, 637.50],
    ["TopMetal1", 611.32, 787.50],
    ["TopMetal1", 611.32, 937.50],
    ["TopMetal1", 611.32, 1087.50],
    ["TopMetal1", 611.32, 1237.50],
    ["TopMetal1", 611.32, 1387.50],
    ["TopMetal1", 611.32, 1537.50],
    ["TopMetal1", 686.92, 37.50],
    ["TopMetal1", 686.92, 187.50],
    ["TopMetal1", 686.92, 337.50],
    ["TopMetal1", 686.92, 487.50],
    ["TopMetal1", 686.92, 637.50],
    ["TopMetal1", 686.92, 787.50],
    ["TopMetal1", 686.92, 937.50],
    ["TopMetal1", 686.92, 1087.50],
    ["TopMetal1", 686.92, 1237.50],
    ["TopMetal1", 686.92, 1387.50],
    ["TopMetal1", 686.92, 1537.50],
    ["TopMetal1", 762.52, 37.50],
    ["TopMetal1", 762.52, 187.50],
    ["TopMetal1", 762.52, 337.50],
    ["TopMetal1", 762.52, 487.50],
    ["TopMetal1", 762.52, 637.50],
    ["TopMetal1", 762.52, 787.50],
    ["TopMetal1", 762.52, 937.50],
    ["TopMetal1", 762.52, 1087.50],
    ["TopMetal1", 762.52, 1237.50],
    ["TopMetal1", 762.52, 1387.50],
    ["TopMetal1", 762.52, 1537.50],
    ["TopMetal1", 838.12, 37.50],
    ["TopMetal1", 838.12, 187.50],
    ["TopMetal1", 838.12, 337.50],
    ["TopMetal1", 838.12, 487.50],
    ["TopMetal1", 838.12, 637.50],
    ["TopMetal1", 838.12, 787.50],
    ["TopMetal1", 838.12, 937.50],
    ["TopMetal1", 838.12, 1087.50],
    ["TopMetal1", 838.12, 1237.50],
    ["TopMetal1", 838.12, 1387.50],
    ["TopMetal1", 838.12, 1537.50],
    ["TopMetal1", 913.72, 37.50],
    ["TopMetal1", 913.72, 187.50],
    ["TopMetal1", 913.72, 337.50],
    ["TopMetal1", 913.72, 487.50],
    ["TopMetal1", 913.72, 637.50],
    ["TopMetal1", 913.72, 787.50],
    ["TopMetal1", 913.72, 937.50],
    ["TopMetal1", 913.72, 1087.50],
    ["TopMetal1", 913.72, 1237.50],
    ["TopMetal1", 913.72, 1387.50],
    ["TopMetal1", 913.72, 1537.50],
    ["TopMetal1", 989.32, 37.50],
    ["TopMetal1", 989.32, 187.50],
    ["TopMetal1", 989.32, 337.50],
    ["TopMetal1", 989.32, 487.50],
    ["TopMetal1", 989.32, 637.50],
    ["TopMetal1", 989.32, 787.50],
    ["TopMetal1", 989.32, 937.50],
    ["TopMetal1", 989.32, 1087.50],
    ["TopMetal1", 989.32, 1237.50],
    ["TopMetal1", 989.32, 1387.50],
    ["TopMetal1", 989.32, 1537.50],
    ["TopMetal1", 1064.92, 37.50],
    ["TopMetal1", 1064.92, 187.50],
    ["TopMetal1", 1064.92, 337.50],
    ["TopMetal1", 1064.92, 487.50],
    ["TopMetal1", 1064.92, 637.50],
    ["TopMetal1", 1064.92, 787.50],
    ["TopMetal1", 1064.92, 937.50],
    ["TopMetal1", 1064.92, 1087.50],
    ["TopMetal1", 1064.92, 1237.50],
    ["TopMetal1", 1064.92, 1387.50],
    ["TopMetal1", 1064.92, 1537.50],
    ["TopMetal1", 1140.52, 37.50],
    ["TopMetal1", 1140.52, 187.50],
    ["TopMetal1", 1140.52, 337.50],
    ["TopMetal1", 1140.52, 487.50],
    ["TopMetal1", 1140.52, 637.50],
    ["TopMetal1", 1140.52, 787.50],
    ["TopMetal1", 1140.52, 937.50],
    ["TopMetal1", 1140.52, 1087.50],
    ["TopMetal1", 1140.52, 1237.50],
    ["TopMetal1", 1140.52, 1387.50],
    ["TopMetal1", 1140.52, 1537.50],
    ["TopMetal1", 1216.12, 37.50],
    ["TopMetal1", 1216.12, 187.50],
    ["TopMetal1", 1216.12, 337.50],
    ["TopMetal1", 1216.12, 487.50],
    ["TopMetal1", 1216.12, 637.50],
    ["TopMetal1", 1216.12, 787.50],
    ["TopMetal1", 1216.12, 937.50],
    ["TopMetal1", 1216.12, 1087.50],
    ["TopMetal1", 1216.12, 1237.50],
    ["TopMetal1", 1216.12, 1387.50],
    ["TopMetal1", 1216.12, 1537.50],
    ["TopMetal1", 1291.72, 37.50],
    ["TopMetal1", 1291.72, 187.50],
    ["TopMetal1", 1291.72, 337.50],
    ["TopMetal1", 1291.72, 487.50],
    ["TopMetal1", 1291.72, 637.50],
    ["TopMetal1", 1291.72, 787.50],
    ["TopMetal1", 1291.72, 937.50],
    ["TopMetal1", 1291.72, 1087.50],
    ["TopMetal1", 1291.72, 1237.50],
    ["TopMetal1", 1291.72, 1387.50],
    ["TopMetal1", 1291.72, 1537.50],
    ["TopMetal1", 1367.32, 37.50],
    ["TopMetal1", 1367.32, 187.50],
    ["TopMetal1", 1367.32, 337.50],
    ["TopMetal1", 1367.32, 487.50],
    ["TopMetal1", 1367.32, 637.50],
    ["TopMetal1", 1367.32, 787.50],
    ["TopMetal1", 1367.32, 937.50],
    ["TopMetal1", 1367.32, 1087.50],
    ["TopMetal1", 1367.32, 1237.50],
    ["TopMetal1", 1367.32, 1387.50],
    ["TopMetal1", 1367.32, 1537.50],
    ["TopMetal1", 1442.92, 37.50],
    ["TopMetal1", 1442.92, 187.50],
    ["TopMetal1", 1442.92, 337.50],
    ["TopMetal1", 1442.92, 487.50],
    ["TopMetal1", 1442.92, 637.50],
    ["TopMetal1", 1442.92, 787.50],
    ["TopMetal1", 1442.92, 937.50],
    ["TopMetal1", 1442.92, 1087.50],
    ["TopMetal1", 1442.92, 1237.50],
    ["TopMetal1", 1442.92, 1387.50],
    ["TopMetal1", 1442.92, 1537.50],
    ["TopMetal1", 1518.52, 37.50],
    ["TopMetal1", 1518.52, 187.50],
    ["TopMetal1", 1518.52, 337.50],
    ["TopMetal1", 1518.52, 487.50],
    ["TopMetal1", 1518.52, 637.50],
    ["TopMetal1", 1518.52, 787.50],
    ["TopMetal1", 1518.52, 937.50],
    ["TopMetal1", 1518.52, 1087.50],
    ["TopMetal1", 1518.52, 1237.50],
    ["TopMetal1", 1518.52, 1387.50],
    ["TopMetal1", 1518.52, 1537.50],
    ["TopMetal1", 1594.12, 37.50],
    ["TopMetal1", 1594.12, 187.50],
    ["TopMetal1", 1594.12, 337.50],
    ["TopMetal1", 1594.12, 487.50],
    ["TopMetal1", 1594.12, 637.50],
    ["TopMetal1", 1594.12, 787.50],
    ["TopMetal1", 1594.12, 937.50],
    ["TopMetal1", 1594.12, 1087.50],
    ["TopMetal1", 1594.12, 1237.50],
    ["TopMetal1", 1594.12, 1387.50],
    ["TopMetal1", 1594.12, 1537.50],
    ["TopMetal1", 1669.72, 37.50],
    ["TopMetal1", 1669.72, 187.50],
    ["TopMetal1", 1669.72, 337.50],
    ["TopMetal1", 1669.72, 487.50],
    ["TopMetal1", 1669.72, 637.50],
    ["TopMetal1", 1669.72, 787.50],
    ["TopMetal1", 1669.72, 937.50],
    ["TopMetal1", 1669.72, 1087.50],
    ["TopMetal1", 1669.72, 1237.50],
    ["TopMetal1", 1669.72, 1387.50],
    ["TopMetal1", 1669.72, 1537.50],
    ["TopMetal1", 1745.32, 37.50],
    ["TopMetal1", 1745.32, 187.50],
    ["TopMetal1", 1745.32, 337.50],
    ["TopMetal1", 1745.32, 487.50],
    ["TopMetal1", 1745.32, 637.50],
    ["TopMetal1", 1745.32, 787.50],
    ["TopMetal1", 1745.32, 937.50],
    ["TopMetal1", 1745.32, 1087.50],
    ["TopMetal1", 1745.32, 1237.50],
    ["TopMetal1", 1745.32, 1387.50],
    ["TopMetal1", 1745.32, 1537.50],
    ["TopMetal1", 1820.92, 37.50],
    ["TopMetal1", 1820.92, 187.50],
    ["TopMetal1", 1820.92, 337.50],
    ["TopMetal1", 1820.92, 487.50],
    ["TopMetal1", 1820.92, 637.50],
    ["TopMetal1", 1820.92, 787.50],
    ["TopMetal1", 1820.92, 937.50],
    ["TopMetal1", 1820.92, 1087.50],
    ["TopMetal1", 1820.92, 1237.50],
    ["TopMetal1", 1820.92, 1387.50],
    ["TopMetal1", 1820.92, 1537.50],
    ["TopMetal1", 1896.52, 37.50],
    ["TopMetal1", 1896.52, 187.50],
    ["TopMetal1", 1896.52, 337.50],
    ["TopMetal1", 1896.52, 487.50],
    ["TopMetal1", 1896.52, 637.50],
    ["TopMetal1", 1896.52, 787.50],
    ["TopMetal1", 1896.52, 937.50],
    ["TopMetal1", 1896.52, 1087.50],
    ["TopMetal1", 1896.52, 1237.50],
    ["TopMetal1", 1896.52, 1387.50],
    ["TopMetal1", 1896.52, 1537.50],
    ["TopMetal1", 1972.12, 37.50],
    ["TopMetal1", 1972.12, 187.50],
    ["TopMetal1", 1972.12, 337.50],
    ["TopMetal1", 1972.12, 487.50],
    ["TopMetal1", 1972.12, 637.50],
    ["TopMetal1", 1972.12, 787.50],
    ["TopMetal1", 1972.12, 937.50],
    ["TopMetal1", 1972.12, 1087.50],
    ["TopMetal1", 1972.12, 1237.50],
    ["TopMetal1", 1972.12, 1387.50],
    ["TopMetal1", 1972.12, 1537.50],
    ["TopMetal1", 2047.72, 37.50],
    ["TopMetal1", 2047.72, 187.50],
    ["TopMetal1", 2047.72, 337.50],
    ["TopMetal1", 2047.72, 487.50],
    ["TopMetal1", 2047.72, 637.50],
    ["TopMetal1", 2047.72, 787.50],
    ["TopMetal1", 2047.72, 937.50],
    ["TopMetal1", 2047.72, 1087.50],
    ["TopMetal1", 2047.72, 1237.50],
    ["TopMetal1", 2047.72, 1387.50],
    ["TopMetal1", 2047.72, 1537.50],
    ["TopMetal1", 2123.32, 37.50],
    ["TopMetal1", 2123.32, 187.50],
    ["TopMetal1", 2123.32, 337.50],
    ["TopMetal1", 2123.32, 487.50],
    ["TopMetal1", 2123.32, 637.50],
    ["TopMetal1", 2123.32, 787.50],
    ["TopMetal1", 2123.32, 937.50],
    ["TopMetal1", 2123.32, 1087.50],
    ["TopMetal1", 2123.32, 1237.50],
    ["TopMetal1", 2123.32, 1387.50],
    ["TopMetal1", 2123.32, 1537.50],
    ["TopMetal1", 2198.92, 37.50],
    ["TopMetal1", 2198.92, 187.50],
    ["TopMetal1", 2198.92, 337.50],
    ["TopMetal1", 2198.92, 487.50],
    ["TopMetal1", 2198.92, 637.50],
    ["TopMetal1", 2198.92, 787.50],
    ["TopMetal1", 2198.92, 937.50],
    ["TopMetal1", 2198.92, 1087.50],
    ["TopMetal1", 2198.92, 1237.50],
    ["TopMetal1", 2198.92, 1387.50],
    ["TopMetal1", 2198.92, 1537.50],
    ["TopMetal1", 2274.52, 37.50],
    ["TopMetal1", 2274.52, 187.50],
    ["TopMetal1", 2274.52, 337.50],
    ["TopMetal1", 2274.52, 487.50],
    ["TopMetal1", 2274.52, 637.50],
    ["TopMetal1", 2274.52, 787.50],
    ["TopMetal1", 2274.52, 937.50],
    ["TopMetal1", 2274.52, 1087.50],
    ["TopMetal1", 2274.52, 1237.50],
    ["TopMetal1", 2274.52, 1387.50],
    ["TopMetal1", 2274.52, 1537.50],
]
sources.VSS = [
    ["TopMetal1", 44.32, 112.50],
    ["TopMetal1", 44.32, 262.50],
    ["TopMetal1", 44.32, 412.50],
    ["TopMetal1", 44.32, 562.50],
    ["TopMetal1", 44.32, 712.50],
    ["TopMetal1", 44.32, 862.50],
    ["TopMetal1", 44.32, 1012.50],
    ["TopMetal1", 44.32, 1162.50],
    ["TopMetal1", 44.32, 1312.50],
    ["TopMetal1", 44.32, 1462.50],
    ["TopMetal1", 119.92, 112.50],
    ["TopMetal1", 119.92, 262.50],
    ["TopMetal1", 119.92, 412.50],
    ["TopMetal1", 119.92, 562.50],
    ["TopMetal1", 119.92, 712.50],
    ["TopMetal1", 119.92, 862.50],
    ["TopMetal1", 119.92, 1012.50],
    ["TopMetal1", 119.92, 1162.50],
    ["TopMetal1", 119.92, 1312.50],
    ["TopMetal1", 119.92, 1462.50],
    ["TopMetal1", 195.52, 112.50],
    ["TopMetal1", 195.52, 262.50],
    ["TopMetal1", 195.52, 412.50],
    ["TopMetal1", 195.52, 562.50],
    ["TopMetal1", 195.52, 712.50],
    ["TopMetal1", 195.52, 862.50],
    ["TopMetal1", 195.52, 1012.50],
    ["TopMetal1", 195.52, 1162.50],
    ["TopMetal1", 195.52, 1312.50],
    ["TopMetal1", 195.52, 1462.50],
    ["TopMetal1", 271.12, 112.50],
    ["TopMetal1", 271.12, 262.50],
    ["TopMetal1", 271.12, 412.50],
    ["TopMetal1", 271.12, 562.50],
    ["TopMetal1", 271.12, 712.50],
    ["TopMetal1", 271.12, 862.50],
    ["TopMetal1", 271.12, 1012.50],
    ["TopMetal1", 271.12, 1162.50],
    ["TopMetal1", 271.12, 1312.50],
    ["TopMetal1", 271.12, 1462.50],
    ["TopMetal1", 346.72, 112.50],
    ["TopMetal1", 346.72, 262.50],
    ["TopMetal1", 346.72, 412.50],
    ["TopMetal1", 346.72, 562.50],
    ["TopMetal1", 346.72, 712.50],
    ["TopMetal1", 346.72, 862.50],
    ["TopMetal1", 346.72, 1012.50],
    ["TopMetal1", 346.72, 1162.50],
    ["TopMetal1", 346.72, 1312.50],
    ["TopMetal1", 346.72, 1462.50],
    ["TopMetal1", 422.32, 112.50],
    ["TopMetal1", 422.32, 262.50],
    ["TopMetal1", 422.32, 412.50],
    ["TopMetal1", 422.32, 562.50],
    ["TopMetal1", 422.32, 712.50],
    ["TopMetal1", 422.32, 862.50],
    ["TopMetal1", 422.32, 1012.50],
    ["TopMetal1", 422.32, 1162.50],
    ["TopMetal1", 422.32, 1312.50],
    ["TopMetal1", 422.32, 1462.50],
    ["TopMetal1", 497.92, 112.50],
    ["TopMetal1", 497.92, 262.50],
    ["TopMetal1", 497.92, 412.50],
    ["TopMetal1", 497.92, 562.50],
    ["TopMetal1", 497.92, 712.50],
    ["TopMetal1", 497.92, 862.50],
    ["TopMetal1", 497.92, 1012.50],
    ["TopMetal1", 497.92, 1162.50],
    ["TopMetal1", 497.92, 1312.50],
    ["TopMetal1", 497.92, 1462.50],
    ["TopMetal1", 573.52, 112.50],
    ["TopMetal1", 573.52, 262.50],
    ["TopMetal1", 573.52, 412.50],
    ["TopMetal1", 573.52, 562.50],
    ["TopMetal1", 573.52, 712.50],
    ["TopMetal1", 573.52, 862.50],
    ["TopMetal1", 573.52, 1012.50],
    ["TopMetal1", 573.52, 1162.50],
    ["TopMetal1", 573.52, 1312.50],
    ["TopMetal1", 573.52, 1462.50],
    ["TopMetal1", 649.12, 112.50],
    ["TopMetal1", 649.12, 262.50],
    ["TopMetal1", 649.12, 412.50],
    ["TopMetal1", 649.12, 562.50],
    ["TopMetal1", 649.12, 712.50],
    ["TopMetal1", 649.12, 862.50],
    ["TopMetal1", 649.12, 1012.50],
    ["TopMetal1", 649.12, 1162.50],
    ["TopMetal1", 649.12, 1312.50],
    ["TopMetal1", 649.12, 1462.50],
    ["TopMetal1", 724.72, 112.50],
    ["TopMetal1", 724.72, 262.50],
    ["TopMetal1", 724.72, 412.50],
    ["TopMetal1", 724.72, 562.50],
    ["TopMetal1", 724.72, 712.50],
    ["TopMetal1", 724.72, 862.50],
    ["TopMetal1", 724.72, 1012.50],
    ["TopMetal1", 724.72, 1162.50],
    ["TopMetal1", 724.72, 1312.50],
    ["TopMetal1", 724.72, 1462.50],
    ["TopMetal1", 800.32, 112.50],
    ["TopMetal1", 800.32, 262.50],
    ["TopMetal1", 800.32, 412.50],
    ["TopMetal1", 800.32, 562.50],
    ["TopMetal1", 800.32, 712.50],
    ["TopMetal1", 800.32, 862.50],
    ["TopMetal1", 800.32, 1012.50],
    ["TopMetal1", 800.32, 1162.50],
    ["TopMetal1", 800.32, 1312.50],
    ["TopMetal1", 800.32, 1462.50],
    ["TopMetal1", 875.92, 112.50],
    ["TopMetal1", 875.92, 262.50],
    ["TopMetal1", 875.92, 412.50],
    ["TopMetal1", 875.92, 562.50],
    ["TopMetal1", 875.92, 712.50],
    ["TopMetal1", 875.92, 862.50],
    ["TopMetal1", 875.92, 1012.50],
    ["TopMetal1", 875.92, 1162.50],
    ["TopMetal1", 875.92, 1312.50],
    ["TopMetal1", 875.92, 1462.50],
    ["TopMetal1", 951.52, 112.50],
    ["TopMetal1", 951.52, 262.50],
    ["TopMetal1", 951.52, 412.50],
    ["TopMetal1", 951.52, 562.50],
    ["TopMetal1", 951.52, 712.50],
    ["TopMetal1", 951.52, 862.50],
    ["TopMetal1", 951.52, 1012.50],
    ["TopMetal1", 951.52, 1162.50],
    ["TopMetal1", 951.52, 1312.50],
    ["TopMetal1", 951.52, 1462.50],
    ["TopMetal1", 1027.12, 112.50],
    ["TopMetal1", 1027.12, 262.50],
    ["TopMetal1", 1027.12, 412.50],
    ["TopMetal1", 1027.12, 562.50],
    ["TopMetal1", 1027.12, 712.50],
    ["TopMetal1", 1027.12, 862.50],
    ["TopMetal1", 1027.12, 1012.50],
    ["TopMetal1", 1027.12, 1162.50],
    ["TopMetal1", 1027.12, 1312.50],
    ["TopMetal1", 1027.12, 1462.50],
    ["TopMetal1", 1102.72, 112.50],
    ["TopMetal1", 1102.72, 262.50],
    ["TopMetal1", 1102.72, 412.50],
    ["TopMetal1", 1102.72, 562.50],
    ["TopMetal1", 1102.72, 712.50],
    ["TopMetal1", 1102.72, 862.50],
    ["TopMetal1", 1102.72, 1012.50],
    ["TopMetal1", 1102.72, 1162.50],
    ["TopMetal1", 1102.72, 1312.50],
    ["TopMetal1", 1102.72, 1462.50],
    ["TopMetal1", 1178.32, 112.50],
    ["TopMetal1", 1178.32, 262.50],
    ["TopMetal1", 1178.32, 412.50],
    ["TopMetal1", 1178.32, 562.50],
    ["TopMetal1", 1178.32, 712.50],
    ["TopMetal1", 1178.32, 862.50],
    ["TopMetal1", 1178.32, 1012.50],
    ["TopMetal1", 1178.32, 1162.50],
    ["TopMetal1", 1178.32, 1312.50],
    ["TopMetal1", 1178.32, 1462.50],
    ["TopMetal1", 1253.92, 112.50],
    ["TopMetal1", 1253.92, 262.50],
    ["TopMetal1", 1253.92, 412.50],
    ["TopMetal1", 1253.92, 562.50],
    ["TopMetal1", 1253.92, 712.50],
    ["TopMetal1", 1253.92, 862.50],
    ["TopMetal1", 1253.92, 1012.50],
    ["TopMetal1", 1253.92, 1162.50],
    ["TopMetal1", 1253.92, 1312.50],
    ["TopMetal1", 1253.92, 1462.50],
    ["TopMetal1", 1329.52, 112.50],
    ["TopMetal1", 1329.52, 262.50],
    ["TopMetal1", 1329.52, 412.50],
    ["TopMetal1", 1329.52, 562.50],
    ["TopMetal1", 1329.52, 712.50],
    ["TopMetal1", 1329.52, 862.50],
    ["TopMetal1", 1329.52, 1012.50],
    ["TopMetal1", 1329.52, 1162.50],
    ["TopMetal1", 1329.52, 1312.50],
    ["TopMetal1", 1329.52, 1462.50],
    ["TopMetal1", 1405.12, 112.50],
    ["TopMetal1", 1405.12, 262.50],
    ["TopMetal1", 1405.12, 412.50],
    ["TopMetal1", 1405.12, 562.50],
    ["TopMetal1", 1405.12, 712.50],
    ["TopMetal1", 1405.12, 862.50],
    ["TopMetal1", 1405.12, 1012.50],
    ["TopMetal1", 1405.12, 1162.50],
    ["TopMetal1", 1405.12, 1312.50],
    ["TopMetal1", 1405.12, 1462.50],
    ["TopMetal1", 1480.72, 112.50],
    ["TopMetal1", 1480.72, 262.50],
    ["TopMetal1", 1480.72, 412.50],
    ["TopMetal1", 1480.72, 562.50],
    ["TopMetal1", 1480.72, 712.50],
    ["TopMetal1", 1480.72, 862.50],
    ["TopMetal1", 1480.72, 1012.50],
    ["TopMetal1", 1480.72, 1162.50],
    ["TopMetal1", 1480.72, 1312.50],
    ["TopMetal1", 1480.72, 1462.50],
    ["TopMetal1", 1556.32, 112.50],
    ["TopMetal1", 1556.32, 262.50],
    ["TopMetal1", 1556.32, 412.50],
    ["TopMetal1", 1556.32, 562.50],
    ["TopMetal1", 1556.32, 712.50],
    ["TopMetal1", 1556.32, 862.50],
    ["TopMetal1", 1556.32, 1012.50],
    ["TopMetal1", 1556.32, 1162.50],
    ["TopMetal1", 1556.32, 1312.50],
    ["TopMetal1", 1556.32, 1462.50],
    ["TopMetal1", 1631.92, 112.50],
    ["TopMetal1", 1631.92, 262.50],
    ["TopMetal1", 1631.92, 412.50],
    ["TopMetal1", 1631.92, 562.50],
    ["TopMetal1", 1631.92, 712.50],
    ["TopMetal1", 1631.92, 862.50],
    ["TopMetal1", 1631.92, 1012.50],
    ["TopMetal1", 1631.92, 1162.50],
    ["TopMetal1", 1631.92, 1312.50],
    ["TopMetal1", 1631.92, 1462.50],
    ["TopMetal1", 1707.52, 112.50],
    ["TopMetal1", 1707.52, 262.50],
    ["TopMetal1", 1707.52, 412.50],
    ["TopMetal1", 1707.52, 562.50],
    ["TopMetal1", 1707.52, 712.50],
    ["TopMetal1", 1707.52, 862.50],
    ["TopMetal1", 1707.52, 1012.50],
    ["TopMetal1", 1707.52, 1162.50],
    ["TopMetal1", 1707.52, 1312.50],
    ["TopMetal1", 1707.52, 1462.50],
    ["TopMetal1", 1783.12, 112.50],
    ["TopMetal1", 1783.12, 262.50],
    ["TopMetal1", 1783.12, 412.50],
    ["TopMetal1", 1783.12, 562.50],
    ["TopMetal1", 1783.12, 712.50],
    ["TopMetal1", 1783.12, 862.50],
    ["TopMetal1", 1783.12, 1012.50],
    ["TopMetal1", 1783.12, 1162.50],
    ["TopMetal1", 1783.12, 1312.50],
    ["TopMetal1", 1783.12, 1462.50],
    ["TopMetal1", 1858.72, 112.50],
    ["TopMetal1", 1858.72, 262.50],
    ["TopMetal1", 1858.72, 412.50],
    ["TopMetal1", 1858.72, 562.50],
    ["TopMetal1", 1858.72, 712.50],
    ["TopMetal1", 1858.72, 862.50],
    ["TopMetal1", 1858.72, 1012.50],
    ["TopMetal1", 1858.72, 1162.50],
    ["TopMetal1", 1858.72, 1312.50],
    ["TopMetal1", 1858.72, 1462.50],
    ["TopMetal1", 1934.32, 112.50],
    ["TopMetal1", 1934.32, 262.50],
    ["TopMetal1", 1934.32, 412.50],
    ["TopMetal1", 1934.32, 562.50],
    ["TopMetal1", 1934.32, 712.50],
    ["TopMetal1", 1934.32, 862.50],
    ["TopMetal1", 1934.32, 1012.50],
    ["TopMetal1", 1934.32, 1162.50],
    ["TopMetal1", 1934.32, 1312.50],
    ["TopMetal1", 1934.32, 1462.50],
    ["TopMetal1", 2009.92, 112.50],
    ["TopMetal1", 2009.92, 262.50],
    ["TopMetal1", 2009.92, 412.50],
    ["TopMetal1", 2009.92, 562.50],
    ["TopMetal1", 2009.92, 712.50],
    ["TopMetal1", 2009.92, 862.50],
    ["TopMetal1", 2009.92, 1012.50],
    ["TopMetal1", 2009.92, 1162.50],
    ["TopMetal1", 2009.92, 1312.50],
    ["TopMetal1", 2009.92, 1462.50],
    ["TopMetal1", 2085.52, 112.50],
    ["TopMetal1", 2085.52, 262.50],
    ["TopMetal1", 2085.52, 412.50],
    ["TopMetal1", 2085.52, 562.50],
    ["TopMetal1", 2085.52, 712.50],
    ["TopMetal1", 2085.52, 862.50],
    ["TopMetal1", 2085.52, 1012.50],
    ["TopMetal1", 2085.52, 1162.50],
    ["TopMetal1", 2085.52, 1312.50],
    ["TopMetal1", 2085.52, 1462.50],
    ["TopMetal1", 2161.12, 112.50],
    ["TopMetal1", 2161.12, 262.50],
    ["TopMetal1", 2161.12, 412.50],
    ["TopMetal1", 2161.12, 562.50],
    ["TopMetal1", 2161.12, 712.50],
    ["TopMetal1", 2161.12, 862.50],
    ["TopMetal1", 2161.12, 1012.50],
    ["TopMetal1", 2161.12, 1162.50],
    ["TopMetal1", 2161.12, 1312.50],
    ["TopMetal1", 2161.12, 1462.50],
    ["TopMetal1", 2236.72, 112.50],
    ["TopMetal1", 2236.72, 262.50],
    ["TopMetal1", 2236.72, 412.50],
    ["TopMetal1", 2236.72, 562.50],
    ["TopMetal1", 2236.72, 712.50],
    ["TopMetal1", 2236.72, 862.50],
    ["TopMetal1", 2236.72, 1012.50],
    ["TopMetal1", 2236.72, 1162.50],
    ["TopMetal1", 2236.72, 1312.50],
    ["TopMetal1", 2236.72, 1462.50],
]
