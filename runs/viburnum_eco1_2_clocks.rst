Chip top: clocking the ECO's new registers
==========================================

Release 1.3's ECO stage (`Chip top: the buffer mask ECO stage
<viburnum_eco1_1_stage.rst>`__) gave ``SIGNOFF PASS``, but the project's clock
report failed on the ECO'd top: ``clk_ro`` skew 0.721 ns at slow against
0.6 ns, and four SRAM read clocks up to 0.700 ns from their flops (Release
1.3, Project checks). This record gives the measurement on the release 1.3
database, the cause, and the tries that led to the stage of release 1.3.1.

Every try ran the ECO stage (``flow/viburnum_eco1/eco.tcl``) on release
1.2.1's databases of the release 1.3 build, copied to a scratch folder, with
the same proved edit list (``patch.tcl`` byte for byte that of release 1.3)
and 8 threads. Each was judged by the project's clock report
(``scripts/clock_report.py --parasitics stage``) on the stage's own DEF and
SPEF, with the ECO configuration's functional SDC at 140 MHz, before any
sign-off run. Those figures use the stage's extraction, not the sign-off's,
so they are compared here only with each other and with the same report on
the start and on the release 1.3 database.

Measurement on the release 1.3 database
---------------------------------------

A timing session on release 1.3's ECO'd DEF with the sign-off's slow
extraction listed each new register's arrival, its leaf clock buffer and
the tree net above it, and the start registers that launch into it or
capture from it:

- The drain's 35 new registers (``successor``, ``first_buffer``,
  ``last_buffer``, ``following``, ``single``, the readout reset
  synchronizer) stood at x = 511 to 557 um, y = 948 to 1,047 um, beside the
  register file, while the drain's start registers, which they talk to,
  stand in the drain band at y = 420 to 550 um: 400 to 600 um away.
- Their leaf buffers hung from ``clknet_0_clk_ro_channel_0`` and
  ``clknet_1_0__f_clk_ro_drain_0``, the nets with room nearest to the first
  register of each group in list order, and each drove up to eight
  registers over long wires: arrivals 2.144 to 2.230 ns, against 1.955 to
  2.009 ns for the start registers they talk to.
- The mask synchronizer's and the readout mask's registers stood in the
  channels at y = 725 to 870 um, clocked from ``clknet_0_clk_ro_channel_1``
  and ``clknet_2_0__f_clk_ro_drain_1`` at 2.053 to 2.228 ns.
- The core clock's 16 new registers (``buffer_mask``, ``core_mask``) hung
  from ``clknet_2_1__f_clk_core_control`` at 1.954 to 1.964 ns, and
  ``buffer_mask[1]`` set the domain's latest arrival (1.963 ns).

Cause
-----

Two faults of the stage made the new registers late:

1. Placement. Each new cell started at the plain mean place of the placed
   cells it connects to, in six rounds and in list order. Cells placed in
   the first round pulled the rest, and the drain's new logic and registers
   came to rest by the register file, not by the drain.
2. Clocking. Groups of eight were taken in list order, not by place, and
   each hung from the nearest tree net with room, which lay up to a subtree
   away. A leaf buffer at the group's mean then drove long wires, and the
   start net above it carried a long stub.

Fix
---

The stage now:

- places the new cells by repeated weighted averaging (a quadratic
  placement of the new cells alone, start cells fixed, each net weighted by
  1 / (pins - 1), macro pins at their own places), and pulls each new
  register towards the start registers of its clock that it talks to, with
  a weight of 32 shared among them;
- clocks each new register from the designed subtree (the tap below the
  trunk) that clocks most of the start registers it talks to, found in the
  timing graph, and a register that talks to none (the drain's successor
  registers, the mask synchronizer) from the subtree of the nearest start
  register of its clock;
- groups the registers of a subtree by place, halving along the longer side
  until a group has eight at most, and puts each group's leaf buffer at its
  centre, again after legalization;
- hangs a leaf buffer on a leaf-level net of that subtree with room only
  where one of the net's pins stands within 50 um of the group; otherwise it
  adds a branch buffer beside the nearest leaf-level driver, on the net
  above it, at the same depth of the tree, and later groups of the subtree
  share that branch while it has room;
- sizes each new leaf and branch buffer (``sg13g2_buf_2`` to
  ``sg13g2_buf_16``) for the earliest latest arrival of its clock over start
  and new registers, with penalties for a group earlier than the start's
  earliest register or later than its latest less 15 ps; first on placement
  wires, then again on the extracted wires in each routed repair round, whose
  reroute takes the resized cells' nets;
- moves a branch one level up its subtree where its groups still come late,
  as long as the tree builder's cells drive both nets;
- extracts with the technology LEF's cut resistances (20 ohms a cut of Via1
  to Via4) in place of the platform RC script's tenth of them, so that its
  routed rounds see a clock branch of many vias as the sign-off will.

No start clock cell moves or changes size. The new clock cells are named
``eco1_clock_*`` and ``eco1_clock_*_branch_*``, and the frozen table's
exceptions list them, generated from the stage's lists as before.

Tries
-----

The start is release 1.2.1's ECO database. The same clock report on it, with
the stage's extraction: ``clk_core`` 1.445 to 1.901 ns (skew 0.455 ns),
``clk_ro`` 1.460 to 1.952 ns (skew 0.492 ns); start registers alone
``clk_core`` 1.798 to 1.898 ns, ``clk_ro`` 1.808 to 1.952 ns. The domains'
earliest arrivals are SRAM and double column pins with their internal
delays.

.. list-table::
   :header-rows: 1
   :widths: 8 34 26 16 16

   * - Try
     - What it had
     - New registers against start registers, slow (ns)
     - Skew ``clk_core`` / ``clk_ro`` (ns)
     - Wire added
   * - 1.3
     - release 1.3's stage (release 1.3 database)
     - ``clk_ro`` new 1.916 to 2.141, start 1.832 to 1.980; ``clk_core`` new
       1.917 to 1.926, start 1.801 to 1.910
     - 0.483 / 0.671 (FAIL)
     - +178,198 um (+22.4%)
   * - 1
     - quadratic placement; subtree of the talked-to registers; groups by
       place; leaf buffers on the subtree's leaf-level nets at the group's
       centre; sizing on placement wires (stopped after the clocks)
     - placement wires only: groups up to 0.15 ns after the start's latest
       register with ``sg13g2_buf_4``, within it after sizing
     - \-
     - \-
   * - 2
     - try 1, whole stage
     - ``clk_ro`` new 1.818 to 2.031, start 1.774 to 2.038: start registers
       under ``clknet_2_0__f_clk_ro_drain_1`` 0.151 ns later than at the
       start, whose net grew from 201 to 715 um
     - 0.493 / 0.586
     - +50,973 um (+6.4%)
   * - 3
     - a leaf on a start net only within 50 um; otherwise a branch beside
       the nearest leaf-level driver
     - ``clk_ro`` new 1.805 to 1.989, start 1.787 to 1.930
     - 0.472 / 0.539
     - \-
   * - 4
     - leaf buffers centred again after legalization; sizing again on
       extracted wires in the routed rounds
     - ``clk_ro`` new 1.800 to 1.946, start 1.787 to 1.929
     - 0.471 / 0.509
     - \-
   * - 5
     - late branches move up to any net of their subtree (stopped)
     - placement wires: a branch on the drain tap's own net, which a
       ``sg13g2_buf_4`` drives, delayed that subtree's start registers by
       0.13 ns
     - \-
     - \-
   * - 6
     - move up only between the tree builder's nets; sizing for the clock's
       latest arrival over start and new registers (stopped after the
       clocks)
     - placement wires: start range held
     - \-
     - \-
   * - 7
     - new registers pulled towards the start registers they talk to
     - ``clk_ro`` new 1.854 to 1.923, start 1.798 to 1.931; ``clk_core`` new
       1.842 to 1.916, start 1.806 to 1.905
     - 0.472 / 0.486
     - +76,442 um (+9.6%)
   * - 8
     - a late branch moves up whatever its size
     - ``clk_core`` new 1.832 to 1.887, start 1.810 to 1.900; ``clk_ro`` new
       1.864 to 1.950, start 1.818 to 1.931: two late groups under one branch
       held each other, since either alone did not set the latest
     - 0.457 / 0.507
     - \-
   * - 9
     - half a penalty for each group later than the start's latest less
       15 ps
     - ``clk_core`` new 1.846 to 1.870, start 1.809 to 1.906; ``clk_ro`` new
       1.860 to 1.929, start 1.802 to 1.930
     - 0.464 / 0.481
     - \-
   * - 10
     - every size open to a leaf on a start net, the sizing's cost counting
       the start registers' delay
     - the same layout as try 9, byte for byte: the sizing chose no larger
       leaf on a start net; kept as the stage of release 1.3.1
     - 0.464 / 0.481
     - +82,092 um (+10.3%)
   * - 11
     - a start net takes two new leaf buffers at most, further groups going
       through a branch (reverted)
     - the channel subtree's branch hung on its tap net, which a
       ``sg13g2_buf_4`` drives: its 18 start registers 1.972 to 1.975 (try 10:
       1.922 to 1.925), new 1.950 to 1.990, the domain's latest
     - 0.464 / 0.542
     - \-
   * - 10, sign-off
     - try 10 through the sign-off: a whole run of ``viburnum_eco1`` at
       140 MHz into a scratch folder, and the clock report with that run's
       extraction
     - every layout check of the run passes (``frozen`` 11 of 11,
       ``clocks``, ``slack`` +0.285 ns setup, +0.052 ns hold); ``lvs`` and
       ``levels`` fail for want of the double column's own run in that
       folder, and ``record`` on the power that this lack leaves out. The
       clock report: drain 1's new registers 2.067 to 2.132 ns against 1.984
       ns, behind a 300 um branch whose resistance the sign-off extracts as
       1,697 ohms and the stage as 351: the platform's RC script sets each
       cut to 2 ohms, the technology LEF to 20
     - 0.474 / 0.660 (FAIL)
     - \-
   * - 12
     - pull of the registers raised from 2 to 8
     - stage's extraction only
     - 0.475 / 0.541
     - \-
   * - 13
     - pull 32
     - sign-off's extraction (``--only parasitics``, from here on):
       ``clk_ro`` new 1.920 to 1.999, start 1.885 to 1.983
     - 0.473 / 0.522
     - \-
   * - 14
     - the stage extracts with the LEF's cut resistances; pull 2
     - ``clk_ro`` new 1.943 to 2.034, start 1.876 to 2.007
     - 0.469 / 0.574
     - \-
   * - 15
     - the same with pull 32
     - ``clk_ro`` new 1.928 to 1.994, start 1.885 to 1.983: channel 0's
       groups behind a branch on the channel tap's own net
     - 0.472 / 0.515
     - \-
   * - 16, 17
     - a register that talks to no start register of its clock follows the
       new registers it talks to (pull 32, 8)
     - drain 0's subtree drew 43 registers from across the core: ``clk_ro``
       new up to 2.088 and 2.168
     - 0.472 / 0.612, 0.470 / 0.699 (FAIL)
     - \-
   * - 18, 19
     - such a register goes to the nearest of the subtrees of 50 registers
       or more (pull 32, 8)
     - 33 registers to drain 1, far from most of them: ``clk_ro`` new up to
       2.014 and 2.073; a branch moved up in a routed round delayed the core
       clock's start registers by 36 ps
     - 0.500 / 0.553, 0.478 / 0.599
     - \-
   * - 20
     - try 15 without branches on a tap's net, the group hanging on the
       leaf-level net with its stub
     - ``clk_ro`` new up to 2.029, start up to 1.991
     - 0.475 / 0.556
     - \-
   * - 21
     - try 15 with the pull's weights as real numbers: tries 12 to 20 passed
       the pull from the environment as an integer, so that the weight shared among
       n registers was rounded down. The stage of release 1.3.1
     - ``clk_ro`` new 1.927 to 1.980, start 1.877 to 1.982; ``clk_core`` new
       1.892 to 1.936, start 1.880 to 1.943; SRAM read clocks within 0.481 ns
       of their flops
     - 0.478 / 0.502
     - +58,109 um (+7.3%)

The stage of release 1.3.1 by subtree
-------------------------------------

Arrivals at slow with the sign-off's extraction, by the designed tap that
clocks each register, start and new registers apart (ns): release 1.2.1 from
its release build's sign-off run of the top, try 21 from its parasitics run.

.. list-table::
   :header-rows: 1

   * - Subtree
     - Release 1.2.1
     - Start registers, try 21
     - New registers, try 21
   * - ``clk_core`` control
     - 138: 1.890 to 1.936
     - 1.885 to 1.943
     - 8: 1.904 to 1.905
   * - ``clk_core`` channel 0
     - 102: 1.872 to 1.882
     - 1.890 to 1.907
     - 2: 1.892
   * - ``clk_core`` channel 1
     - 102: 1.891 to 1.909
     - 1.904 to 1.927
     - 2: 1.923
   * - ``clk_core`` channel 2
     - 103: 1.892 to 1.921
     - 1.899 to 1.927
     - 2: 1.906
   * - ``clk_core`` channel 3
     - 103: 1.875 to 1.935
     - 1.880 to 1.940
     - 2: 1.936
   * - ``clk_ro`` drain 0
     - 76: 1.908 to 1.961
     - 1.921 to 1.951
     - 10: 1.955 to 1.971
   * - ``clk_ro`` drain 1
     - 129: 1.928 to 1.953
     - 1.938 to 1.962
     - 31: 1.927 to 1.971
   * - ``clk_ro`` drain 2
     - 200: 1.960 to 1.973
     - 1.941 to 1.961
     - 9: 1.953 to 1.957
   * - ``clk_ro`` drain 3
     - 56: 1.998 to 2.009
     - 1.972 to 1.982
     - none
   * - ``clk_ro`` channel 0
     - 18: 1.927 to 1.931
     - 1.946 to 1.951
     - 10: 1.973 to 1.980
   * - ``clk_ro`` channels 1 to 3
     - 54: 1.909 to 1.940
     - 1.912 to 1.918
     - none

Both domains' latest arrivals are start pins: ``clk_core``'s is the double
column ``g_dc[4]``'s clock pin with its view's insertion (1.960 ns, release
1.2.1 1.956 ns) and ``clk_ro``'s ``u_write_pointer_sync.q[67]`` in drain 3
(1.982 ns, release 1.2.1 2.009 ns). The earliest are SRAM pins with their
internal delay. The new registers' latest, 1.980 ns in channel 0, stands
2 ps below the domain's. Subtrees that the ECO does not touch, such as drain
3, read up to 27 ps earlier than in release 1.2.1: the ECO removed 194,039 um
of the old logic's wire, and with it coupling next to those clock nets. The
``clk_core`` skew grew by 11 ps: its earliest pin, ``g_eoc[2]``'s ``A_CLK``,
reads 7 ps earlier because its internal delay, which follows the address
pins' slew, fell from 0.527 to 0.519 ns, and the latest 4 ps later; neither
is a new register. Channel 0's branch hangs on the tap's own net, which a
``sg13g2_buf_4`` drives, and delays its 18 start registers by 20 ps; try 20
shows that hanging its groups on the leaf-level net instead costs more.

Wire length
-----------

``make eco1-wire`` (``scripts/eco_wire.py``) compares the routed lengths of
the start and the ECO'd database. On release 1.3's database the ECO added
178,198 um of signal and clock wire (+22.4%): the removed logic had carried
194,039 um, the patch's own nets 150,281 um, the nets of 707 repair buffers
220,271 um, and the start nets whose route changed netted -661 um. The
patch's cells stood a median of 76 um from the start cells they connect to,
but the 90th percentile was 440 um and the largest 969 um, and 475 of the
707 repair buffers sat on patch nets that span more than 300 um with their
buffers.

The cause of most of it was the placement described above. With the stage
of release 1.3.1 (try 21) the ECO adds 58,109 um (+7.3%): patch nets 128,323
um, nets of 363 repair buffers 112,573 um, clock nets 5,349 um, and the
start nets whose route changed net +5,903 um. The patch's cells stand a
median of 122 um from the start cells that they connect to (90th percentile
330 um, largest 721 um), the registers a median of 42 um (largest 271 um).
The logic's median rose because the quadratic placement puts a cell between
all of its pins, far ones included, rather than beside those placed first.
273 of the 363 repair buffers sit on nets longer than 300 um with their
buffers. Those nets are needed: the longest join the register file by the
left edge of the core to the double columns' mask pins along the top of the
SRAM band (up to 1.8 mm, one net to each double column) and to the four
quarters of the drain band (2.4 mm), distances that the start's floorplan
sets. The release build's own figures are in Release 1.3.1.
