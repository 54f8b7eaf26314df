# layout-side settings of the dsf sign-off

[decks]
# The extra rules run on one core for over an hour at this size, so they are left to the release run.
extra_rules = false

# The chip's TopMetal2 straps are taken as horizontal, VDD and VSS alternating, each net every 150 um,
# and each feeds the block only where it crosses a TopMetal1 stripe of its own net.
# feed points below are written by flow/power_sources.py from the final DEF
[power]
sources.VDD = [
    ["TopMetal1", 73.96, 37.50],
    ["TopMetal1", 73.96, 187.50],
    ["TopMetal1", 73.96, 337.50],
    ["TopMetal1", 73.96, 487.50],
    ["TopMetal1", 73.96, 637.50],
    ["TopMetal1", 73.96, 787.50],
    ["TopMetal1", 73.96, 937.50],
    ["TopMetal1", 73.96, 1087.50],
    ["TopMetal1", 73.96, 1237.50],
    ["TopMetal1", 149.56, 37.50],
    ["TopMetal1", 149.56, 187.50],
    ["TopMetal1", 149.56, 337.50],
    ["TopMetal1", 149.56, 487.50],
    ["TopMetal1", 149.56, 637.50],
    ["TopMetal1", 149.56, 787.50],
    ["TopMetal1", 149.56, 937.50],
    ["TopMetal1", 149.56, 1087.50],
    ["TopMetal1", 149.56, 1237.50],
    ["TopMetal1", 225.16, 37.50],
    ["TopMetal1", 225.16, 187.50],
    ["TopMetal1", 225.16, 337.50],
    ["TopMetal1", 225.16, 487.50],
    ["TopMetal1", 225.16, 637.50],
    ["TopMetal1", 225.16, 787.50],
    ["TopMetal1", 225.16, 937.50],
    ["TopMetal1", 225.16, 1087.50],
    ["TopMetal1", 225.16, 1237.50],
    ["TopMetal1", 300.76, 37.50],
    ["TopMetal1", 300.76, 187.50],
    ["TopMetal1", 300.76, 337.50],
    ["TopMetal1", 300.76, 487.50],
    ["TopMetal1", 300.76, 637.50],
    ["TopMetal1", 300.76, 787.50],
    ["TopMetal1", 300.76, 937.50],
    ["TopMetal1", 300.76, 1087.50],
    ["TopMetal1", 300.76, 1237.50],
    ["TopMetal1", 376.36, 37.50],
    ["TopMetal1", 376.36, 187.50],
    ["TopMetal1", 376.36, 337.50],
    ["TopMetal1", 376.36, 487.50],
    ["TopMetal1", 376.36, 637.50],
    ["TopMetal1", 376.36, 787.50],
    ["TopMetal1", 376.36, 937.50],
    ["TopMetal1", 376.36, 1087.50],
    ["TopMetal1", 376.36, 1237.50],
    ["TopMetal1", 451.96, 37.50],
    ["TopMetal1", 451.96, 187.50],
    ["TopMetal1", 451.96, 337.50],
    ["TopMetal1", 451.96, 487.50],
    ["TopMetal1", 451.96, 637.50],
    ["TopMetal1", 451.96, 787.50],
    ["TopMetal1", 451.96, 937.50],
    ["TopMetal1", 451.96, 1087.50],
    ["TopMetal1", 451.96, 1237.50],
    ["TopMetal1", 527.56, 37.50],
    ["TopMetal1", 527.56, 187.50],
    ["TopMetal1", 527.56, 337.50],
    ["TopMetal1", 527.56, 487.50],
    ["TopMetal1", 527.56, 637.50],
    ["TopMetal1", 527.56, 787.50],
    ["TopMetal1", 527.56, 937.50],
    ["TopMetal1", 527.56, 1087.50],
    ["TopMetal1", 527.56, 1237.50],
    ["TopMetal1", 603.16, 37.50],
    ["TopMetal1", 603.16, 187.50],
    ["TopMetal1", 603.16, 337.50],
    ["TopMetal1", 603.16, 487.50],
    ["TopMetal1", 603.16, 637.50],
    ["TopMetal1", 603.16, 787.50],
    ["TopMetal1", 603.16, 937.50],
    ["TopMetal1", 603.16, 1087.50],
    ["TopMetal1", 603.16, 1237.50],
    ["TopMetal1", 678.76, 37.50],
    ["TopMetal1", 678.76, 187.50],
    ["TopMetal1", 678.76, 337.50],
    ["TopMetal1", 678.76, 487.50],
    ["TopMetal1", 678.76, 637.50],
    ["TopMetal1", 678.76, 787.50],
    ["TopMetal1", 678.76, 937.50],
    ["TopMetal1", 678.76, 1087.50],
    ["TopMetal1", 678.76, 1237.50],
    ["TopMetal1", 754.36, 37.50],
    ["TopMetal1", 754.36, 187.50],
    ["TopMetal1", 754.36, 337.50],
    ["TopMetal1", 754.36, 487.50],
    ["TopMetal1", 754.36, 637.50],
    ["TopMetal1", 754.36, 787.50],
    ["TopMetal1", 754.36, 937.50],
    ["TopMetal1", 754.36, 1087.50],
    ["TopMetal1", 754.36, 1237.50],
    ["TopMetal1", 829.96, 37.50],
    ["TopMetal1", 829.96, 187.50],
    ["TopMetal1", 829.96, 337.50],
    ["TopMetal1", 829.96, 487.50],
    ["TopMetal1", 829.96, 637.50],
    ["TopMetal1", 829.96, 787.50],
    ["TopMetal1", 829.96, 937.50],
    ["TopMetal1", 829.96, 1087.50],
    ["TopMetal1", 829.96, 1237.50],
    ["TopMetal1", 905.56, 37.50],
    ["TopMetal1", 905.56, 187.50],
    ["TopMetal1", 905.56, 337.50],
    ["TopMetal1", 905.56, 487.50],
    ["TopMetal1", 905.56, 637.50],
    ["TopMetal1", 905.56, 787.50],
    ["TopMetal1", 905.56, 937.50],
    ["TopMetal1", 905.56, 1087.50],
    ["TopMetal1", 905.56, 1237.50],
    ["TopMetal1", 981.16, 37.50],
    ["TopMetal1", 981.16, 187.50],
    ["TopMetal1", 981.16, 337.50],
    ["TopMetal1", 981.16, 487.50],
    ["TopMetal1", 981.16, 637.50],
    ["TopMetal1", 981.16, 787.50],
    ["TopMetal1", 981.16, 937.50],
    ["TopMetal1", 981.16, 1087.50],
    ["TopMetal1", 981.16, 1237.50],
    ["TopMetal1", 1056.76, 37.50],
    ["TopMetal1", 1056.76, 187.50],
    ["TopMetal1", 1056.76, 337.50],
    ["TopMetal1", 1056.76, 487.50],
    ["TopMetal1", 1056.76, 637.50],
    ["TopMetal1", 1056.76, 787.50],
    ["TopMetal1", 1056.76, 937.50],
    ["TopMetal1", 1056.76, 1087.50],
    ["TopMetal1", 1056.76, 1237.50],
    ["TopMetal1", 1132.36, 37.50],
    ["TopMetal1", 1132.36, 187.50],
    ["TopMetal1", 1132.36, 337.50],
    ["TopMetal1", 1132.36, 487.50],
    ["TopMetal1", 1132.36, 637.50],
    ["TopMetal1", 1132.36, 787.50],
    ["TopMetal1", 1132.36, 937.50],
    ["TopMetal1", 1132.36, 1087.50],
    ["TopMetal1", 1132.36, 1237.50],
    ["TopMetal1", 1207.96, 37.50],
    ["TopMetal1", 1207.96, 187.50],
    ["TopMetal1", 1207.96, 337.50],
    ["TopMetal1", 1207.96, 487.50],
    ["TopMetal1", 1207.96, 637.50],
    ["TopMetal1", 1207.96, 787.50],
    ["TopMetal1", 1207.96, 937.50],
    ["TopMetal1", 1207.96, 1087.50],
    ["TopMetal1", 1207.96, 1237.50],
    ["TopMetal1", 1283.56, 37.50],
    ["TopMetal1", 1283.56, 187.50],
    ["TopMetal1", 1283.56, 337.50],
    ["TopMetal1", 1283.56, 487.50],
    ["TopMetal1", 1283.56, 637.50],
    ["TopMetal1", 1283.56, 787.50],
    ["TopMetal1", 1283.56, 937.50],
    ["TopMetal1", 1283.56, 1087.50],
    ["TopMetal1", 1283.56, 1237.50],
    ["TopMetal1", 1359.16, 37.50],
    ["TopMetal1", 1359.16, 187.50],
    ["TopMetal1", 1359.16, 337.50],
    ["TopMetal1", 1359.16, 487.50],
    ["TopMetal1", 1359.16, 637.50],
    ["TopMetal1", 1359.16, 787.50],
    ["TopMetal1", 1359.16, 937.50],
    ["TopMetal1", 1359.16, 1087.50],
    ["TopMetal1", 1359.16, 1237.50],
    ["TopMetal1", 1434.76, 37.50],
    ["TopMetal1", 1434.76, 187.50],
    ["TopMetal1", 1434.76, 337.50],
    ["TopMetal1", 1434.76, 487.50],
    ["TopMetal1", 1434.76, 637.50],
    ["TopMetal1", 1434.76, 787.50],
    ["TopMetal1", 1434.76, 937.50],
    ["TopMetal1", 1434.76, 1087.50],
    ["TopMetal1", 1434.76, 1237.50],
    ["TopMetal1", 1510.36, 37.50],
    ["TopMetal1", 1510.36, 187.50],
    ["TopMetal1", 1510.36, 337.50],
    ["TopMetal1", 1510.36, 487.50],
    ["TopMetal1", 1510.36, 637.50],
    ["TopMetal1", 1510.36, 787.50],
    ["TopMetal1", 1510.36, 937.50],
    ["TopMetal1", 1510.36, 1087.50],
    ["TopMetal1", 1510.36, 1237.50],
    ["TopMetal1", 1585.96, 37.50],
    ["TopMetal1", 1585.96, 187.50],
    ["TopMetal1", 1585.96, 337.50],
    ["TopMetal1", 1585.96, 487.50],
    ["TopMetal1", 1585.96, 637.50],
    ["TopMetal1", 1585.96, 787.50],
    ["TopMetal1", 1585.96, 937.50],
    ["TopMetal1", 1585.96, 1087.50],
    ["TopMetal1", 1585.96, 1237.50],
    ["TopMetal1", 1661.56, 37.50],
    ["TopMetal1", 1661.56, 187.50],
    ["TopMetal1", 1661.56, 337.50],
    ["TopMetal1", 1661.56, 487.50],
    ["TopMetal1", 1661.56, 637.50],
    ["TopMetal1", 1661.56, 787.50],
    ["TopMetal1", 1661.56, 937.50],
    ["TopMetal1", 1661.56, 1087.50],
    ["TopMetal1", 1661.56, 1237.50],
    ["TopMetal1", 1737.16, 37.50],
    ["TopMetal1", 1737.16, 187.50],
    ["TopMetal1", 1737.16, 337.50],
    ["TopMetal1", 1737.16, 487.50],
    ["TopMetal1", 1737.16, 637.50],
    ["TopMetal1", 1737.16, 787.50],
    ["TopMetal1", 1737.16, 937.50],
    ["TopMetal1", 1737.16, 1087.50],
    ["TopMetal1", 1737.16, 1237.50],
    ["TopMetal1", 1812.76, 37.50],
    ["TopMetal1", 1812.76, 187.50],
    ["TopMetal1", 1812.76, 337.50],
    ["TopMetal1", 1812.76, 487.50],
    ["TopMetal1", 1812.76, 637.50],
    ["TopMetal1", 1812.76, 787.50],
    ["TopMetal1", 1812.76, 937.50],
    ["TopMetal1", 1812.76, 1087.50],
    ["TopMetal1", 1812.76, 1237.50],
    ["TopMetal1", 1888.36, 37.50],
    ["TopMetal1", 1888.36, 187.50],
    ["TopMetal1", 1888.36, 337.50],
    ["TopMetal1", 1888.36, 487.50],
    ["TopMetal1", 1888.36, 637.50],
    ["TopMetal1", 1888.36, 787.50],
    ["TopMetal1", 1888.36, 937.50],
    ["TopMetal1", 1888.36, 1087.50],
    ["TopMetal1", 1888.36, 1237.50],
    ["TopMetal1", 1963.96, 37.50],
    ["TopMetal1", 1963.96, 187.50],
    ["TopMetal1", 1963.96, 337.50],
    ["TopMetal1", 1963.96, 487.50],
    ["TopMetal1", 1963.96, 637.50],
    ["TopMetal1", 1963.96, 787.50],
    ["TopMetal1", 1963.96, 937.50],
    ["TopMetal1", 1963.96, 1087.50],
    ["TopMetal1", 1963.96, 1237.50],
]
sources.VSS = [
    ["TopMetal1", 36.16, 112.50],
    ["TopMetal1", 36.16, 262.50],
    ["TopMetal1", 36.16, 412.50],
    ["TopMetal1", 36.16, 562.50],
    ["TopMetal1", 36.16, 712.50],
    ["TopMetal1", 36.16, 862.50],
    ["TopMetal1", 36.16, 1012.50],
    ["TopMetal1", 36.16, 1162.50],
    ["TopMetal1", 36.16, 1312.50],
    ["TopMetal1", 111.76, 112.50],
    ["TopMetal1", 111.76, 262.50],
    ["TopMetal1", 111.76, 412.50],
    ["TopMetal1", 111.76, 562.50],
    ["TopMetal1", 111.76, 712.50],
    ["TopMetal1", 111.76, 862.50],
    ["TopMetal1", 111.76, 1012.50],
    ["TopMetal1", 111.76, 1162.50],
    ["TopMetal1", 111.76, 1312.50],
    ["TopMetal1", 187.36, 112.50],
    ["TopMetal1", 187.36, 262.50],
    ["TopMetal1", 187.36, 412.50],
    ["TopMetal1", 187.36, 562.50],
    ["TopMetal1", 187.36, 712.50],
    ["TopMetal1", 187.36, 862.50],
    ["TopMetal1", 187.36, 1012.50],
    ["TopMetal1", 187.36, 1162.50],
    ["TopMetal1", 187.36, 1312.50],
    ["TopMetal1", 262.96, 112.50],
    ["TopMetal1", 262.96, 262.50],
    ["TopMetal1", 262.96, 412.50],
    ["TopMetal1", 262.96, 562.50],
    ["TopMetal1", 262.96, 712.50],
    ["TopMetal1", 262.96, 862.50],
    ["TopMetal1", 262.96, 1012.50],
    ["TopMetal1", 262.96, 1162.50],
    ["TopMetal1", 262.96, 1312.50],
    ["TopMetal1", 338.56, 112.50],
    ["TopMetal1", 338.56, 262.50],
    ["TopMetal1", 338.56, 412.50],
    ["TopMetal1", 338.56, 562.50],
    ["TopMetal1", 338.56, 712.50],
    ["TopMetal1", 338.56, 862.50],
    ["TopMetal1", 338.56, 1012.50],
    ["TopMetal1", 338.56, 1162.50],
    ["TopMetal1", 338.56, 1312.50],
    ["TopMetal1", 414.16, 112.50],
    ["TopMetal1", 414.16, 262.50],
    ["TopMetal1", 414.16, 412.50],
    ["TopMetal1", 414.16, 562.50],
    ["TopMetal1", 414.16, 712.50],
    ["TopMetal1", 414.16, 862.50],
    ["TopMetal1", 414.16, 1012.50],
    ["TopMetal1", 414.16, 1162.50],
    ["TopMetal1", 414.16, 1312.50],
    ["TopMetal1", 489.76, 112.50],
    ["TopMetal1", 489.76, 262.50],
    ["TopMetal1", 489.76, 412.50],
    ["TopMetal1", 489.76, 562.50],
    ["TopMetal1", 489.76, 712.50],
    ["TopMetal1", 489.76, 862.50],
    ["TopMetal1", 489.76, 1012.50],
    ["TopMetal1", 489.76, 1162.50],
    ["TopMetal1", 489.76, 1312.50],
    ["TopMetal1", 565.36, 112.50],
    ["TopMetal1", 565.36, 262.50],
    ["TopMetal1", 565.36, 412.50],
    ["TopMetal1", 565.36, 562.50],
    ["TopMetal1", 565.36, 712.50],
    ["TopMetal1", 565.36, 862.50],
    ["TopMetal1", 565.36, 1012.50],
    ["TopMetal1", 565.36, 1162.50],
    ["TopMetal1", 565.36, 1312.50],
    ["TopMetal1", 640.96, 112.50],
    ["TopMetal1", 640.96, 262.50],
    ["TopMetal1", 640.96, 412.50],
    ["TopMetal1", 640.96, 562.50],
    ["TopMetal1", 640.96, 712.50],
    ["TopMetal1", 640.96, 862.50],
    ["TopMetal1", 640.96, 1012.50],
    ["TopMetal1", 640.96, 1162.50],
    ["TopMetal1", 640.96, 1312.50],
    ["TopMetal1", 716.56, 112.50],
    ["TopMetal1", 716.56, 262.50],
    ["TopMetal1", 716.56, 412.50],
    ["TopMetal1", 716.56, 562.50],
    ["TopMetal1", 716.56, 712.50],
    ["TopMetal1", 716.56, 862.50],
    ["TopMetal1", 716.56, 1012.50],
    ["TopMetal1", 716.56, 1162.50],
    ["TopMetal1", 716.56, 1312.50],
    ["TopMetal1", 792.16, 112.50],
    ["TopMetal1", 792.16, 262.50],
    ["TopMetal1", 792.16, 412.50],
    ["TopMetal1", 792.16, 562.50],
    ["TopMetal1", 792.16, 712.50],
    ["TopMetal1", 792.16, 862.50],
    ["TopMetal1", 792.16, 1012.50],
    ["TopMetal1", 792.16, 1162.50],
    ["TopMetal1", 792.16, 1312.50],
    ["TopMetal1", 867.76, 112.50],
    ["TopMetal1", 867.76, 262.50],
    ["TopMetal1", 867.76, 412.50],
    ["TopMetal1", 867.76, 562.50],
    ["TopMetal1", 867.76, 712.50],
    ["TopMetal1", 867.76, 862.50],
    ["TopMetal1", 867.76, 1012.50],
    ["TopMetal1", 867.76, 1162.50],
    ["TopMetal1", 867.76, 1312.50],
    ["TopMetal1", 943.36, 112.50],
    ["TopMetal1", 943.36, 262.50],
    ["TopMetal1", 943.36, 412.50],
    ["TopMetal1", 943.36, 562.50],
    ["TopMetal1", 943.36, 712.50],
    ["TopMetal1", 943.36, 862.50],
    ["TopMetal1", 943.36, 1012.50],
    ["TopMetal1", 943.36, 1162.50],
    ["TopMetal1", 943.36, 1312.50],
    ["TopMetal1", 1018.96, 112.50],
    ["TopMetal1", 1018.96, 262.50],
    ["TopMetal1", 1018.96, 412.50],
    ["TopMetal1", 1018.96, 562.50],
    ["TopMetal1", 1018.96, 712.50],
    ["TopMetal1", 1018.96, 862.50],
    ["TopMetal1", 1018.96, 1012.50],
    ["TopMetal1", 1018.96, 1162.50],
    ["TopMetal1", 1018.96, 1312.50],
    ["TopMetal1", 1094.56, 112.50],
    ["TopMetal1", 1094.56, 262.50],
    ["TopMetal1", 1094.56, 412.50],
    ["TopMetal1", 1094.56, 562.50],
    ["TopMetal1", 1094.56, 712.50],
    ["TopMetal1", 1094.56, 862.50],
    ["TopMetal1", 1094.56, 1012.50],
    ["TopMetal1", 1094.56, 1162.50],
    ["TopMetal1", 1094.56, 1312.50],
    ["TopMetal1", 1170.16, 112.50],
    ["TopMetal1", 1170.16, 262.50],
    ["TopMetal1", 1170.16, 412.50],
    ["TopMetal1", 1170.16, 562.50],
    ["TopMetal1", 1170.16, 712.50],
    ["TopMetal1", 1170.16, 862.50],
    ["TopMetal1", 1170.16, 1012.50],
    ["TopMetal1", 1170.16, 1162.50],
    ["TopMetal1", 1170.16, 1312.50],
    ["TopMetal1", 1245.76, 112.50],
    ["TopMetal1", 1245.76, 262.50],
    ["TopMetal1", 1245.76, 412.50],
    ["TopMetal1", 1245.76, 562.50],
    ["TopMetal1", 1245.76, 712.50],
    ["TopMetal1", 1245.76, 862.50],
    ["TopMetal1", 1245.76, 1012.50],
    ["TopMetal1", 1245.76, 1162.50],
    ["TopMetal1", 1245.76, 1312.50],
    ["TopMetal1", 1321.36, 112.50],
    ["TopMetal1", 1321.36, 262.50],
    ["TopMetal1", 1321.36, 412.50],
    ["TopMetal1", 1321.36, 562.50],
    ["TopMetal1", 1321.36, 712.50],
    ["TopMetal1", 1321.36, 862.50],
    ["TopMetal1", 1321.36, 1012.50],
    ["TopMetal1", 1321.36, 1162.50],
    ["TopMetal1", 1321.36, 1312.50],
    ["TopMetal1", 1396.96, 112.50],
    ["TopMetal1", 1396.96, 262.50],
    ["TopMetal1", 1396.96, 412.50],
    ["TopMetal1", 1396.96, 562.50],
    ["TopMetal1", 1396.96, 712.50],
    ["TopMetal1", 1396.96, 862.50],
    ["TopMetal1", 1396.96, 1012.50],
    ["TopMetal1", 1396.96, 1162.50],
    ["TopMetal1", 1396.96, 1312.50],
    ["TopMetal1", 1472.56, 112.50],
    ["TopMetal1", 1472.56, 262.50],
    ["TopMetal1", 1472.56, 412.50],
    ["TopMetal1", 1472.56, 562.50],
    ["TopMetal1", 1472.56, 712.50],
    ["TopMetal1", 1472.56, 862.50],
    ["TopMetal1", 1472.56, 1012.50],
    ["TopMetal1", 1472.56, 1162.50],
    ["TopMetal1", 1472.56, 1312.50],
    ["TopMetal1", 1548.16, 112.50],
    ["TopMetal1", 1548.16, 262.50],
    ["TopMetal1", 1548.16, 412.50],
    ["TopMetal1", 1548.16, 562.50],
    ["TopMetal1", 1548.16, 712.50],
    ["TopMetal1", 1548.16, 862.50],
    ["TopMetal1", 1548.16, 1012.50],
    ["TopMetal1", 1548.16, 1162.50],
    ["TopMetal1", 1548.16, 1312.50],
    ["TopMetal1", 1623.76, 112.50],
    ["TopMetal1", 1623.76, 262.50],
    ["TopMetal1", 1623.76, 412.50],
    ["TopMetal1", 1623.76, 562.50],
    ["TopMetal1", 1623.76, 712.50],
    ["TopMetal1", 1623.76, 862.50],
    ["TopMetal1", 1623.76, 1012.50],
    ["TopMetal1", 1623.76, 1162.50],
    ["TopMetal1", 1623.76, 1312.50],
    ["TopMetal1", 1699.36, 112.50],
    ["TopMetal1", 1699.36, 262.50],
    ["TopMetal1", 1699.36, 412.50],
    ["TopMetal1", 1699.36, 562.50],
    ["TopMetal1", 1699.36, 712.50],
    ["TopMetal1", 1699.36, 862.50],
    ["TopMetal1", 1699.36, 1012.50],
    ["TopMetal1", 1699.36, 1162.50],
    ["TopMetal1", 1699.36, 1312.50],
    ["TopMetal1", 1774.96, 112.50],
    ["TopMetal1", 1774.96, 262.50],
    ["TopMetal1", 1774.96, 412.50],
    ["TopMetal1", 1774.96, 562.50],
    ["TopMetal1", 1774.96, 712.50],
    ["TopMetal1", 1774.96, 862.50],
    ["TopMetal1", 1774.96, 1012.50],
    ["TopMetal1", 1774.96, 1162.50],
    ["TopMetal1", 1774.96, 1312.50],
    ["TopMetal1", 1850.56, 112.50],
    ["TopMetal1", 1850.56, 262.50],
    ["TopMetal1", 1850.56, 412.50],
    ["TopMetal1", 1850.56, 562.50],
    ["TopMetal1", 1850.56, 712.50],
    ["TopMetal1", 1850.56, 862.50],
    ["TopMetal1", 1850.56, 1012.50],
    ["TopMetal1", 1850.56, 1162.50],
    ["TopMetal1", 1850.56, 1312.50],
    ["TopMetal1", 1926.16, 112.50],
    ["TopMetal1", 1926.16, 262.50],
    ["TopMetal1", 1926.16, 412.50],
    ["TopMetal1", 1926.16, 562.50],
    ["TopMetal1", 1926.16, 712.50],
    ["TopMetal1", 1926.16, 862.50],
    ["TopMetal1", 1926.16, 1012.50],
    ["TopMetal1", 1926.16, 1162.50],
    ["TopMetal1", 1926.16, 1312.50],
    ["TopMetal1", 2001.76, 112.50],
    ["TopMetal1", 2001.76, 262.50],
    ["TopMetal1", 2001.76, 412.50],
    ["TopMetal1", 2001.76, 562.50],
    ["TopMetal1", 2001.76, 712.50],
    ["TopMetal1", 2001.76, 862.50],
    ["TopMetal1", 2001.76, 1012.50],
    ["TopMetal1", 2001.76, 1162.50],
    ["TopMetal1", 2001.76, 1312.50],
]
