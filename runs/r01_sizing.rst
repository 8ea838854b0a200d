=============================
r01: cell count against LANES
=============================

The first synthesis of the full RTL at ss_100C_1v60 (the project's synthesis script, func_a
constraints, registers kept by name) was repeated for each accepted lane count, with the top's
``LANES`` parameter set on the command line. Counts include the eight SRAMs. The cell area leaves
out the SRAMs (1,807,178 um2) and is before the swap to scan flops.

=====  ======  ===============  ===============================
LANES  Cells   Cell area um2    Update cycles (unit bench)
=====  ======  ===============  ===============================
3      48,258  582,325          2,750 (budget 3,400)
4      54,488  636,892          2,270 (budget 2,700)
5      60,039  688,833          2,014 (budget 2,280)
6      65,679  743,723          1,822 (budget 2,000)
=====  ======  ===============  ===============================

The sizing rule sets ``LANES`` to the count nearest 40,000 cells, which is 3. The design is 21%
over the planned size even at three lanes. The front end (intake, NCO, correlator, store and
despreader with frame control) alone is about 19,300 cells and the publish unit about 8,400, so
the planned 40,000 was low. The locked ceiling of 80,000 is not at risk. The outline follows the
measured area (r03), so the 46% starting utilization still holds.

The update cycles come from the RLS unit bench, from the end of the despreader's first receiver
to the frame's last state write, plus the despreader's 67 cycles before receiver 0. The top-level
bench measures the figure again over AHB.
