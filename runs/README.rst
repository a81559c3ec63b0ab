Runs
====

Each row is one run of the flow at 889 ps on the slow corner. Setup and
hold are in ps with ideal clocks up to placement, overflow counts congested
edges after global routing, and area is the standard-cell area in um2.
A dash marks a figure that the stage does not give.

==========  ===========  ===================  ======  ========  =====  ========  =====  =======  =======================
Level       Run          Stage reached        WNS     TNS       Hold   Overflow  DRC    Area     Record
==========  ===========  ===================  ======  ========  =====  ========  =====  =======  =======================
pb_group    first        synthesis            -86.3   \-        \-     \-        \-     2,199.9  ``first_synthesis.rst``
pb_reorder  first        synthesis            -169.3  \-        \-     \-        \-     2,665.1  ``first_synthesis.rst``
pb_top      first        synthesis            -27.3   \-        \-     \-        \-     2,059.1  ``first_synthesis.rst``
pb_group    first        detailed placement   +33.2   0         -6.2   0         \-     2,605.6  ``first_placement.rst``
pb_reorder  first        detailed placement   -122.8  -407.6    +1.4   0         \-     3,216.1  ``first_placement.rst``
pb_group    second       detailed placement   +48.5   0         -2.9   0         \-     2,603.1  ``first_placement.rst``
pb_reorder  second       detailed placement   +40.4   0         +1.4   0         \-     3,235.3  ``first_placement.rst``
pb_group    third        detailed placement   +42.2   0         -2.9   0         \-     2,605.0  ``first_placement.rst``
pb_reorder  third        detailed placement   +47.0   0         +1.4   0         \-     3,245.4  ``first_placement.rst``
pb_group    bad inputs   stopped as expected  \-      \-        \-     \-        \-     \-       ``flow_checks.rst``
pb_top      first        detailed placement   +47.5   0         +52.4  22        \-     3,713.3  ``top_placement.rst``
pb_top      second       global placement     \-      \-        \-     \-        \-     \-       ``top_placement.rst``
pb_top      third        detailed placement   +38.6   0         +53.1  0         \-     3,784.3  ``top_placement.rst``
pb_top      fourth       detailed placement   +42.5   0         +50.3  1         \-     3,701.4  ``top_placement.rst``
pb_top      fifth        detailed placement   +35.0   0         +38.9  35        \-     3,711.9  ``top_placement.rst``
pb_top      sixth        detailed placement   +38.1   0         +51.2  0         \-     3,805.3  ``top_placement.rst``
pb_top      seventh      detailed placement   +37.7   0         +41.8  0         \-     3,813.7  ``top_placement.rst``
pb_group    clock 1      clock tree           +13.6   0         +5.2   \-        \-     2,830.1  ``first_route.rst``
pb_reorder  clock 2      clock tree           +13.2   0         +5.6   \-        \-     3,547.4  ``first_route.rst``
pb_reorder  route 1      global route         -70.5   -694.1    +4.9   1,600     \-     3,504.2  ``first_route.rst``
pb_reorder  route 2      global route         -163.5  -14,205   -6.3   28        \-     3,455.4  ``first_route.rst``
pb_group    route 3      detailed route       \-      \-        \-     0         73     2,855.5  ``first_route.rst``
pb_reorder  route 3      detailed route       \-      \-        \-     0         2,560  3,355.7  ``first_route.rst``
pb_group    final        GDS                  +21.7   0         +9.1   0         0      2,867.4  ``first_route.rst``
pb_reorder  final        GDS                  -84.1   -1,074.8  -16.0  0         281    3,323.2  ``first_route.rst``
pb_reorder  second 1     GDS                  +30.2   0         +5.7   0         0      3,654.2  ``second_route.rst``
pb_group    second 1     GDS                  +11.4   0         +5.3   0         0      2,850.8  ``second_route.rst``
pb_reorder  second 2     GDS                  +5.4    0         +7.1   0         0      3,699.4  ``second_route.rst``
pb_group    second 2     GDS                  +1.6    0         0.0    0         0      2,884.4  ``second_route.rst``
pb_reorder  second 3     GDS                  +39.2   0         +12.3  0         0      3,659.9  ``second_route.rst``
pb_group    second 3     GDS                  +7.7    0         +10.1  0         0      2,909.7  ``second_route.rst``
pb_reorder  second 4     GDS                  -37.4   -375.2    +10.4  0         0      3,696.2  ``second_route.rst``
pb_reorder  second 5     GDS                  +41.4   0         +10.4  0         0      3,665.3  ``second_route.rst``
pb_top      eighth       detailed placement   -37.9   -38.6     +41.7  0         \-     3,692.2  ``top_route.rst``
pb_top      ninth        global route         -425.2  -14,478   +8.8   59        \-     5,195.6  ``top_route.rst``
pb_top      tenth        detailed route       -82.4   -151.7    +5.8   0         18274  3,594.7  ``top_route.rst``
pb_top      eleventh     detailed route       -73.4   -136.2    +6.2   0         141    3,664.7  ``top_route.rst``
pb_top      twelfth      GDS                  -72.5   -138.9    +6.1   0         0      3,467.0  ``top_route.rst``
pb_top      thirteenth   GDS                  -60.6   -99.8     +7.7   0         0      3,424.8  ``top_route.rst``
pb_top      fourteenth   GDS                  -62.1   -99.7     +7.9   0         0      3,446.6  ``top_route.rst``
pb_top      fifteenth    GDS                  -89.2   -197.6    +6.8   0         0      3,610.6  ``top_route.rst``
pb_top      sixteenth    GDS                  -62.1   -99.7     +7.9   0         0      3,446.6  ``first_signoff.rst``
pb_reorder  third        GDS                  -46.4   -56.2     +10.5  0         0      3,751.2  ``first_signoff.rst``
pb_reorder  fourth       GDS                  +9.7    0         +10.5  0         0      3,750.8  ``first_signoff.rst``
pb_group    fourth       GDS                  +7.7    0         +10.1  0         0      2,909.7  ``first_signoff.rst``
pb_top      seventeenth  GDS                  -33.2   -38.1     +7.1   0         0      3,466.8  ``first_signoff.rst``
pb_reorder  fifth        GDS                  +32.1   0         +11.8  0         0      3,710.2  ``first_signoff.rst``
pb_top      eighteenth   GDS                  -15.2   -32.5     +10.2  0         0      3,452.5  ``first_signoff.rst``
pb_reorder  sixth        GDS                  +32.2   0         +11.8  0         0      3,710.2  ``first_signoff.rst``
pb_top      nineteenth   GDS                  -7.2    -29.9     +7.3   0         0      3,480.9  ``first_signoff.rst``
pb_group    clean 2      GDS                  +21.5   0         +10.5  0         0      2,887.4  ``closure.rst``
pb_reorder  clean 2      GDS                  +26.8   0         +12.4  0         0      3,735.6  ``closure.rst``
pb_top      clean 2      GDS                  +39.1   0         +6.7   0         0      3,347.1  ``closure.rst``
pb_reorder  seventh      GDS                  +1.6    0         +11.1  0         0      3,664.5  ``return_buffer_gates.rst``
pb_top      twentieth    GDS                  +22.7   0         +10.7  0         0      3,419.6  ``return_buffer_gates.rst``
pb_group    release 1.0  GDS                  +21.5   0         +10.5  0         0      2,887.4  ``release_1.0.rst``
pb_reorder  release 1.0  GDS                  +1.6    0         +11.1  0         0      3,664.5  ``release_1.0.rst``
pb_top      release 1.0  GDS                  +22.7   0         +10.7  0         0      3,419.6  ``release_1.0.rst``
pb_reorder  eighth       GDS                  +37.0   0         +11.0  0         0      3,736.8  ``return_buffer_ports.rst``
pb_reorder  ninth        GDS                  -16.5   -16.5     +19.0  0         0      3,769.4  ``return_buffer_ports.rst``
pb_reorder  tenth        GDS                  +34.9   0         +12.5  0         0      3,679.4  ``return_buffer_ports.rst``
pb_group    bank gates   GDS                  +8.8    0         +1.4   0         0      2,889.3  ``bank_clock_gates.rst``
pb_group    reg gates    GDS                  +12.3   0         +10.2  0         0      2,691.2  ``register_clock_gates.rst``
pb_group    both gates   GDS                  +18.9   0         +3.2   0         0      2,678.8  ``gated_group_closure.rst``
pb_group    scan order   GDS                  +19.0   0         +4.0   0         0      2,622.3  ``gated_group_closure.rst``
pb_group    gate leaves  GDS                  +15.2   0         +3.3   0         0      2,691.6  ``gated_group_closure.rst``
pb_group    lead 10      GDS                  +19.1   0         +4.1   0         0      2,611.2  ``gated_group_closure.rst``
pb_group    lead 5       GDS                  +18.3   0         +3.9   0         0      2,624.2  ``gated_group_closure.rst``
pb_group    margin 10    GDS                  +21.4   0         +5.1   0         0      2,614.5  ``gated_group_closure.rst``
pb_group    hold 10      GDS                  +8.3    0         +0.8   0         0      2,877.1  ``release_1.1.rst``
pb_group    guard 30     GDS                  +12.1   0         +0.9   0         0      2,890.3  ``release_1.1.rst``
pb_group    release 1.1  GDS                  +13.0   0         +1.4   0         0      2,880.0  ``release_1.1.rst``
pb_reorder  release 1.1  GDS                  +34.9   0         +12.5  0         0      3,679.4  ``release_1.1.rst``
pb_top      release 1.1  GDS                  +55.9   0         +8.2   0         0      3,357.3  ``release_1.1.rst``
pb_group    spares 1     GDS                  +1.0    0         -3.3   0         0      2,899.0  ``spare_cells.rst``
pb_group    spares 2     GDS                  +20.4   0         +3.3   0         0      2,931.4  ``spare_cells.rst``
pb_reorder  spares 2     GDS                  +29.4   0         +12.6  0         0      3,689.6  ``spare_cells.rst``
pb_top      spares 2     GDS                  +27.7   0         +8.4   0         0      3,391.5  ``spare_cells.rst``
pb_group    spares 3     GDS                  +19.5   0         +1.9   0         0      2,902.8  ``spare_cells.rst``
pb_reorder  spares 3     GDS                  +29.4   0         +12.6  0         0      3,689.6  ``spare_cells.rst``
pb_top      spares 3     GDS                  +35.3   0         +8.2   0         0      3,661.0  ``spare_cells.rst``
pb_top      rd* padding  GDS                  +38.8   0         +10.4  0         0      3,357.7  ``handoff_views_1.2.rst``
pb_group    release 1.2  GDS                  +19.5   0         +1.9   0         0      2,902.8  ``release_1.2_first_run.rst``
pb_reorder  release 1.2  GDS                  +29.4   0         +12.6  0         0      3,689.6  ``release_1.2_first_run.rst``
pb_top      release 1.2  GDS                  +17.9   0         +9.6   0         0      3,661.3  ``release_1.2_first_run.rst``
pb_group    views 1      GDS                  +18.5   0         +1.6   0         0      2,904.7  ``views_on_signoff_wires.rst``
pb_reorder  views 1      GDS                  +33.7   0         +12.5  0         0      3,689.2  ``views_on_signoff_wires.rst``
pb_top      views 1      GDS                  +28.6   0         +8.1   0         0      3,425.8  ``views_on_signoff_wires.rst``
pb_group    views 2      GDS                  +18.6   0         +1.6   0         0      2,904.7  ``views_on_signoff_wires.rst``
pb_reorder  views 2      GDS                  +33.4   0         +12.5  0         0      3,689.2  ``views_on_signoff_wires.rst``
pb_top      views 2      GDS                  +46.7   0         +5.5   0         0      3,472.2  ``views_on_signoff_wires.rst``
pb_top      views 3      GDS                  +46.6   0         +8.4   0         0      3,472.2  ``views_on_signoff_wires.rst``
pb_group    release 1.2  GDS                  +18.6   0         +1.6   0         0      2,904.7  ``release_1.2.rst``
pb_reorder  release 1.2  GDS                  +33.4   0         +12.5  0         0      3,689.2  ``release_1.2.rst``
pb_top      release 1.2  GDS                  +46.6   0         +8.4   0         0      3,472.2  ``release_1.2.rst``
pb_top      eco 1        GDS, metal ECO       -179.3  -179.3    +9.0   \-        0      3,472.2  ``eco_status_bits.rst``
pb_top      eco 2        GDS, metal ECO       +51.6   0         +8.9   \-        0      3,472.2  ``eco_status_bits.rst``
pb_top      eco 3        GDS, metal ECO       +51.6   0         +8.8   \-        0      3,472.2  ``eco_status_bits.rst``
pb_top      release 1.3  GDS, metal ECO       +51.6   0         +8.8   \-        0      3,472.2  ``release_1.3.rst``
pb_group    repair 1     GDS                  +17.4   0         +3.5   0         0      2,912.9  ``repair_on_signoff_wires.rst``
pb_reorder  repair 1     GDS                  +38.4   0         +12.7  0         0      3,690.9  ``repair_on_signoff_wires.rst``
pb_top      repair 1     GDS                  +27.2   0         +8.5   0         0      3,443.0  ``repair_on_signoff_wires.rst``
pb_top      repair 2     GDS                  +45.3   0         +9.2   0         0      3,441.2  ``repair_on_signoff_wires.rst``
pb_top      root 0       GDS                  +54.9   0         +8.9   0         0      3,412.8  ``top_clock_root.rst``
pb_top      root 1       GDS                  +29.6   0         +9.5   0         0      3,340.6  ``top_clock_root.rst``
pb_top      root 2       GDS                  +57.8   0         +9.1   0         0      3,386.7  ``top_clock_root.rst``
pb_top      566d40a      GDS                  +54.9   0         +8.9   0         0      3,412.8  ``top_spares.rst``
pb_top      margins 1    GDS                  +49.4   0         +10.7  0         0      3,424.0  ``top_spares.rst``
pb_top      margins 2    GDS                  +46.6   0         +9.8   0         0      3,416.5  ``top_spares.rst``
pb_top      margins 3    GDS                  +53.4   0         +9.4   0         0      3,421.6  ``top_spares.rst``
pb_group    budgets 1    GDS                  +35.9   0         +12.2  0         0      2,914.0  ``repair_on_signoff_wires.rst``
pb_reorder  budgets 1    GDS                  +45.9   0         +12.7  0         0      3,693.1  ``repair_on_signoff_wires.rst``
pb_top      budgets 1    GDS                  +51.1   0         +7.9   0         0      3,468.2  ``repair_on_signoff_wires.rst``
pb_group    release 1.4  GDS                  +35.9   0         +12.2  0         0      2,914.0  ``release_1.4.rst``
pb_reorder  release 1.4  GDS                  +45.9   0         +12.7  0         0      3,693.1  ``release_1.4.rst``
pb_top      release 1.4  GDS                  +51.7   0         +6.4   0         0      3,462.9  ``release_1.4.rst``
pb_top      mends 1      GDS                  +39.2   0         +7.7   0         0      3,479.0  ``register_port_mends.rst``
pb_top      mends 2      GDS                  +32.1   0         +7.2   0         0      3,479.4  ``register_port_mends.rst``
pb_top      mends 3      GDS                  +39.7   0         +7.2   0         0      3,479.9  ``register_port_mends.rst``
pb_top      mends 4      GDS                  +48.4   0         +9.3   0         0      3,509.8  ``register_port_mends.rst``
pb_top      mends 5      GDS                  +43.3   0         +8.5   0         0      3,509.3  ``register_port_mends.rst``
==========  ===========  ===================  ======  ========  =====  ========  =====  =======  =======================

The synthesis slack comes from the synthesis timer, without wires. The
second run of ``pb_top`` stopped in detailed placement. The figures of
``pb_top`` rest on the partitions' views of their placed databases up to
the seventh run, and on views of their routed databases from the eighth
on. The tenth run stopped at extraction on the router's shorts, and its
timing is that of its global routes. From the sixteenth run of ``pb_top``
the partitions' views are rebuilt from their final databases before each
top run. The figures in this table are the router's own report; the
sign-off command's slack of each whole run stands in ``first_signoff.rst``
and in ``signoff.csv``.

From the clock tree on, the slow corner gives the setup figures and the
fast corner the hold figures, on extracted wires after detailed routing.
The final figures of ``pb_reorder`` rest on its global routes, because the
router's shorts stopped extraction.

The hold figures of the bank gates' run and of the gated runs after it are
the router's own, which reads the return outputs more pessimistically than
sign-off (+11.1 ps there for the bank gates, +12.9 ps for margin 10).

The clean runs start from an empty ``build/``. The first, of commit
``27acb6f``, is described in ``closure.rst`` by its sign-off figures only,
because its databases and logs were lost with the machine that ran it. The
second is of commit ``47e0ea5``. The release run of commit ``0f6a21b`` is
the third, and the router's figures equal those of the clock gates' trial
runs, because every stage runs with a pinned thread count.

The row of ``566d40a`` is the top built with the new RTL in the base layers
on release 1.2's partitions, and the margins rows rebuild that top from
detailed placement with spares in its margins.

The ECO rows give sign-off's setup and hold at the slow and fast corners,
because the ECO stages run no timing of their own, and the router's check
of the spliced wiring for DRC. The ECO changes no cell, so the area is the
base's.

The repair, budgets, release 1.4 and mends rows give the final report that each
mode and corner gets in a session of its own on OpenROAD's extraction. In the
repair rows its output groups read less than sign-off by the spread at
their reference register less the credit, so the hold figure of
``pb_group`` there is an output group that sign-off reads as +14.1. From
the budgets rows on, the output budgets are read as sign-off reads them
(``repair_on_signoff_wires.rst``).

Runs of the own checks alone build no layout, so they have records but no
row: ``own_checks.rst``, ``clock_flat.rst`` and, on the build of release
1.0 with the clock check of design review DR-8, ``own_checks_release_1.0.rst``.
The power check alone, run on release 1.0 over the steady part of the
workload, has its record in ``power_baseline.rst``, the timing of the
views' output paths on release 1.2's build in ``output_views.rst``, and the
read-back of the views with their budgets read as sign-off reads them, on
the seed build of release 1.4, in ``views_read_as_signoff.rst``.
