Metal 8 RESOVER 0
DIST count 1 width 0.04
0 0 0 8.4
Metal 9 RESOVER 0
DIST count 1 width 0.04
0 0 0 0.0089
