====
Runs
====

Each row is one run of the flow that decided something. Timing is at ss_100C_1v60 in func_a with
5% derates and the specification's uncertainty, unless the record says otherwise. Hold is the
worst hold slack before hold repair where the stage has none. Area is the standard-cell area
(with scan flops, without taps and fill). Figures before routing come from placement parasitics.

===  =================  ================  ========  ========  ========  ========  =====  ===========
Run  Commit             Stage reached     WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2
===  =================  ================  ========  ========  ========  ========  =====  ===========
r01  9291f74 + LANES    synthesis         n/a       n/a       n/a       n/a       n/a    see record
r02  9291f74 (tree)     placement         -0.132    -0.252    -0.53     n/a       n/a    718,000
r03  dd685eb            placement, tree   +0.085    0.000     -0.334    n/a       n/a    657,785
r04  e88685a            GDS, sign-off     +0.232    0.000     +0.053    0         10     836,480
r05  8cc9a3f            GDS, sign-off     +0.316    0.000     +0.072    0         20     826,892
r06  cff6479            GDS, sign-off     +0.358    0.000     +0.033    0         0      838,060
===  =================  ================  ========  ========  ========  ========  =====  ===========

From r04 on, WNS, TNS and hold are sign-off's, over all modes and corners, on extracted
parasitics; overflow is that left after detailed routing, and DRC counts the KLayout deck's
markers (the router's own checker found none). r05 was taken back, and the
flow at the newest commit builds r06's layout to the same DEF content. Area from r04 on is the placed cell area after
tree, repair and routing, without taps and fill.

Records:

* r01_sizing.rst: cell count against LANES
* r02_first_floorplan.rst: first floorplan at the planned outline
* r03_trial_placement.rst: trial placement and trial tree
* r04_first_full_pass.rst: first full pass and sign-off
* r05_root_buffer_trial.rst: clock root buffer and tie-cell padding, taken back
* r06_pending_items_closed.rst: antenna, npc.2 and trunk slew cleared
* rtl_freeze.rst: RTL freeze and outline
* mutant_survivors.rst: survivors of the mutant draw, a better test, a proof and one left
