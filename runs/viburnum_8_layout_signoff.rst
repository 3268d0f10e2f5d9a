Chip top: names, pad views, pad budgets, bond pads and fill
===========================================================

The first sign-off run of the top's layout groups stopped on six faults. Each
was fixed in the flow, the constraints or the sign-off configuration, the top
was rebuilt from floorplan to GDS and the same groups were run again.

Causes and fixes
----------------

- The designed clock trunks named each buffer like its output net
  (``clk_core_channel_0``), so the routed netlist gave a cell and a wire one
  name and the netlist reader stopped. The same net names also left 43 nets
  without parasitics. Trunk buffers are now ``u_clock_<net>``, the balancing
  delay cells ``u_clock_<clock>_<branch>_delay`` and the forwarded clock's
  delay cells ``u_lane_clk_delay_<n>``. The nets keep their names.
- Sign-off read the analog pad's own view next to the kit's pad library, which
  defines the same cell. The flow now writes a copy of each corner's kit pad
  library without ``sg13g2_IOPadAnalog`` into ``build/viburnum/views``, and the
  flow and the three corners read those copies beside the analog pad's view.
- The pad port budgets counted from the mean clock arrival at the registers,
  while sign-off judges pad ports at the pin. They are plain ``-clock`` budgets
  again, with the limits' numbers (``scan_in`` 0/2 ns in the functional mode
  and 0/10 ns in shift, ``spi_mosi`` and ``spi_cs_n`` 0/20 ns, ``spi_miso``
  0/22 ns, ``lane_data[3:0]`` in shift 0/10 ns). Hold repair pads the paths
  that the ideal edge makes short.
- The bond pads were instances in the database, so they needed a timing view
  and put 28 signal ports on TopMetal2. The floorplan now places no bond pad.
  Each port is a Metal5 pin on its pad's outer edge, over the pad's own pin,
  and the GDS merge draws the kit's bond pad as shapes of the top cell outside
  that edge, where the floorplan used to place it. The ``[[macro]]`` entry is
  gone. ``scripts/bondpad_70x70.v`` stays, since the scan shift check still
  lists it among its sources.
- The GDS had no Activ or GatPoly fill, and the locked limits ask for the
  density rules. The project's own fill script adds both in the top cell after
  the kit's metal fill. Fill keeps 1.5 um from every cell outline and 6 um from
  the seal ring, and may lie under the bond pads. Tiles of 100 um alternate
  between 5 um Activ squares on a 6 um pitch and 5 um GatPoly squares on a
  5.8 um pitch, so the two fills keep 1.2 um apart. The free area outside the
  cells was too small for both, so the floorplan removes the rows beside the
  matrix and right of the SRAM row, where no unit is placed.
- Metal4 fell below 25% in three 800 um windows over the matrix (22.5% at
  worst). The kit's fill
  squares (4 um and 1 um on a 2 um space) find little room between the pixels'
  wires, but the partition's own Metal4 leaves enough. The fill script adds
  2 um and then 1 um squares over the double columns, 0.6 um clear of every
  Metal4 shape.

Two faults showed only once the netlist could be read again:

- The crossing check found the reset crossings between the two domains'
  buffer holds unlisted. They are the design's reset scheme (``clock_reset.sv``,
  "BUFFER HOLDS"), so a ``[[crossing]]`` entry with scheme ``reset`` now lists
  them.
- The lane flops now sit by their pads across the bottom edge, and the one
  leaf that clocked them from the first flop's place had 1.3 mm of wire
  (182 ps clock slew at the typical corner, against 150). Each lane leaf now
  takes the four flops of one half (the first also the forwarded clock's
  inverter), stands at their middle and is an ``sg13g2_buf_8``. At the slow
  corner the worst lane flop's clock slew fell from 253 ps to 132 ps.

Results
-------

The first rebuild (``viburnum.layout2``) carries every fix but the lane
leaves. The lane leaves were checked on a scratch copy of the flow's build,
then in the rebuilt top (``viburnum.layout3``, clocks, slack, electrical,
parasitics and sdc only).

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - ``viburnum.layout2``
     - ``viburnum.layout3``
   * - rtl, structure, equiv
     - error (netlist unreadable)
     - PASS 7/7, 7/7, 6/6
     - not run
   * - crossings
     - error (netlist unreadable)
     - FAIL 6/8
     - FAIL 8/9 (own run, ``reset/rst_n``)
   * - parasitics
     - FAIL 0/3 (43 nets)
     - PASS 3/3
     - PASS 3/3
   * - corners
     - FAIL 15/18 (shadowed)
     - PASS 18/18
     - not run
   * - sdc
     - FAIL 18/22
     - PASS 22/22
     - PASS 22/22
   * - macros
     - ERROR 22/23
     - PASS 19/19
     - not run
   * - routing
     - FAIL 5/6 (top_layer)
     - PASS 6/6
     - not run
   * - clocks
     - PASS 16/16
     - FAIL 14/16 (lane slew)
     - PASS 16/16
   * - slack, electrical
     - PASS 42/42, 19/19
     - PASS 42/42, 19/19
     - PASS 42/42, 19/19
   * - drc, lvs
     - not finished
     - not finished
     - not run

Lines from ``viburnum.layout2``::

  PASS  rtl          7 of 7 items passed, 265 s
  PASS  routing      6 of 6 items passed, 273 s
  PASS  corners      18 of 18 items passed, 66 s
  PASS  sdc          22 of 22 items passed, 90 s
  FAIL  crossings    6 of 8 items passed, 19 s
  FAIL  clocks       14 of 16 items passed, 75 s

The fill script reports 36.2% Activ and 16.0% GatPoly over the die's 2,525 um
square, against global minima of 35% and 15%. The rebuilt top routes with
0.822 ns of setup slack and 0.039 ns of hold slack in the flow's own timing,
and on the scratch build the lane window keeps 1.26 ns (setup) and 1.40 ns (hold) at the slow
corner and 0.82 ns and 2.39 ns at the fast one.

Not checked
-----------

- DRC and LVS of ``viburnum.layout2`` were stopped for the hand-over, seven
  minutes in. The density deck had run its Activ and GatPoly rules and was
  on the Metal1 windows, but it writes its markers only at the end, so no
  density result exists. The bond pads drawn in the GDS, the Metal5 port pins
  and the Activ, GatPoly and Metal4 fill have not been through the kit's
  decks, and the fill keeps the kit's spacings by construction only.
- ``levels`` reported nothing before the run was stopped.
- The crossing check still fails ``reset/rst_n``: the SPI slave's registers
  are cleared by ``rst_n`` without a synchronizer (released while
  ``spi_sclk`` is idle), which the ``reset`` entry for ``rst_n`` does not
  allow. That needs a decision on the design or on its entry.
