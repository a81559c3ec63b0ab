.. Copied from build/checks_own/correlation/table.rst of the release build of release 1.4,
.. written by scripts/timing_correlation.py through make timing-correlation.

==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
Level       Mode   Corner  Group         Check  Flow (ps)  Sign-off (ps)  Apart (ps)  Within 3 ps  Spread less credit (ps)  Remainder (ps)
==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
pb_group    func   FF      hold          hold   12.2       12.1           +0.1        yes
pb_group    func   FF      output hold   hold   14.0       14.0           -0.0        yes          +0.0                     -0.0
pb_group    func   FF      output setup  setup  115.7      115.8          -0.0        yes          +0.0                     -0.0
pb_group    func   FF      setup         setup  229.7      229.6          +0.1        yes
pb_group    func   SS      hold          hold   33.1       33.1           -0.0        yes
pb_group    func   SS      output hold   hold   65.4       65.6           -0.2        yes          +0.0                     -0.2
pb_group    func   SS      output setup  setup  35.9       36.1           -0.3        yes          +0.0                     -0.3
pb_group    func   SS      setup         setup  52.7       52.9           -0.1        yes
pb_group    shift  FF      hold          hold   12.2       12.1           +0.1        yes
pb_group    shift  FF      output hold   hold   14.0       14.0           -0.0        yes          +0.0                     -0.0
pb_group    shift  FF      output setup  setup  5394.4     5394.5         -0.1        yes          +0.0                     -0.1
pb_group    shift  FF      setup         setup  5377.1     5377.0         +0.1        yes
pb_group    shift  SS      hold          hold   33.1       33.1           -0.0        yes
pb_group    shift  SS      output hold   hold   65.4       65.6           -0.2        yes          +0.0                     -0.2
pb_group    shift  SS      output setup  setup  5306.9     5307.2         -0.3        yes          +0.0                     -0.3
pb_group    shift  SS      setup         setup  5270.6     5270.5         +0.1        yes
pb_reorder  func   FF      hold          hold   12.7       12.7           +0.0        yes
pb_reorder  func   FF      output hold   hold   44.6       44.4           +0.1        yes          +0.0                     +0.1
pb_reorder  func   FF      output setup  setup  121.9      122.1          -0.2        yes          +0.0                     -0.2
pb_reorder  func   FF      setup         setup  184.3      184.1          +0.2        yes
pb_reorder  func   SS      hold          hold   31.4       31.4           +0.0        yes
pb_reorder  func   SS      output hold   hold   91.6       91.3           +0.2        yes          +0.0                     +0.2
pb_reorder  func   SS      output setup  setup  46.6       46.7           -0.2        yes          +0.0                     -0.2
pb_reorder  func   SS      setup         setup  45.9       45.6           +0.3        yes
pb_reorder  shift  FF      hold          hold   12.7       12.7           +0.0        yes
pb_reorder  shift  FF      output hold   hold   44.6       44.4           +0.1        yes          +0.0                     +0.1
pb_reorder  shift  FF      output setup  setup  5352.7     5352.9         -0.2        yes          +0.0                     -0.2
pb_reorder  shift  FF      setup         setup  5319.4     5319.3         +0.1        yes
pb_reorder  shift  SS      hold          hold   31.4       31.4           +0.0        yes
pb_reorder  shift  SS      output hold   hold   91.6       91.3           +0.2        yes          +0.0                     +0.2
pb_reorder  shift  SS      output setup  setup  5211.8     5212.0         -0.2        yes          +0.0                     -0.2
pb_reorder  shift  SS      setup         setup  5206.9     5206.9         +0.0        yes
pb_top      func   FF      hold          hold   6.4        10.1           -3.8        no
pb_top      func   FF      output hold   hold   60.1       60.1           -0.0        yes          +0.0                     -0.0
pb_top      func   FF      output setup  setup  244.6      245.6          -1.0        yes          +0.0                     -1.0
pb_top      func   FF      recovery      setup  628.3      628.2          +0.1        yes
pb_top      func   FF      setup         setup  242.6      241.6          +1.0        yes
pb_top      func   SS      hold          hold   32.0       31.9           +0.0        yes
pb_top      func   SS      output hold   hold   135.3      135.3          +0.0        yes          +0.0                     +0.0
pb_top      func   SS      output setup  setup  60.1       59.9           +0.2        yes          +0.0                     +0.2
pb_top      func   SS      recovery      setup  360.4      360.4          +0.0        yes
pb_top      func   SS      setup         setup  51.7       52.0           -0.3        yes
pb_top      shift  FF      hold          hold   7.2        7.1            +0.1        yes
pb_top      shift  FF      output hold   hold   59.3       59.3           +0.0        yes          +0.0                     +0.0
pb_top      shift  FF      output setup  setup  4785.1     4785.2         -0.1        yes          +0.0                     -0.1
pb_top      shift  FF      recovery      setup  4739.3     4739.2         +0.1        yes
pb_top      shift  FF      setup         setup  4726.3     4726.3         +0.0        yes
pb_top      shift  SS      hold          hold   32.0       31.9           +0.0        yes
pb_top      shift  SS      output hold   hold   132.5      130.8          +1.7        yes          +0.0                     +1.7
pb_top      shift  SS      output setup  setup  4617.6     4616.0         +1.6        yes          +0.0                     +1.6
pb_top      shift  SS      recovery      setup  4471.4     4471.4         -0.0        yes
pb_top      shift  SS      setup         setup  4497.2     4498.8         -1.6        yes
==========  =====  ======  ============  =====  =========  =============  ==========  ===========  =======================  ==============
