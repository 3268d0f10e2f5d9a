Extraction rules against the interconnect stack
================================================

The sign-off extracts each level with the flow platform's OpenRCX rules
(``rcx_patterns.rules`` of the ihp-sg13g2 platform, byte for byte the same
file as ``IHP_rcx_patterns.rules`` in the PDK). The PDK also ships OpenRCX
rules at min, nom and max (``ihp-sg13g2.{min,nom,max}.magic.rules``), which on
the double column give 54.8, 62.4 and 69.6 pF against the platform's 24.5 pF
over 3,669 nets. This run decides which of the two sets agrees with the stack
that the PDK's interconnect technology file describes, by comparing both
tables with an analytical model of a few canonical wires.

The platform's rules agree with the stack. The kit's rules give three times
the coupling that the stack allows at minimum spacing on Metal2, and up to
91 % more ground capacitance than the model's high value for a wire alone. The coupling of the
kit's tables is also twice the sidewall coupling of the PDK's own Magic
extraction deck, which points to a factor of two lost when the tables were
made from that deck.

Reading the tables
------------------

Each ``DIST`` row of a rule file gives the edge-to-edge spacing in um, then
the coupling, the fringe and the resistance, each per um of wire, with the
capacitance in pF/um. The extractor handles one side of a wire at a time.
With a neighbour at spacing s it adds the row's coupling between the two wires
and the row's fringe to the ground of each. With no neighbour in range it adds
the fringe of the last row, whose coupling is zero. So the coupling is to one
neighbour, the fringe belongs to one side, and

* a wire between two neighbours has ``2 x coupling`` to them and
  ``2 x fringe`` to ground,
* a wire alone has ``2 x fringe`` of the last row.

The table named ``Metal N OVER k`` has the plane k below (0 for the
substrate), ``UNDER j`` a plane j above, and ``OVER k UNDER j`` both. A plane
counts as ground. ``make extraction-reading`` confirms the reading. It
extracts three parallel Metal2 wires of 100 um at 0.21 um spacing (nets a, b,
c) and one wire alone (d) with each rule set. The totals are those that the
target prints, and the coupling is read from the SPEF of the same run.

.. list-table::
   :header-rows: 1

   * - Rules
     - b, total (fF/um)
     - a to b, coupling (fF/um)
     - d, total (fF/um)
     - From the table (fF/um)
   * - platform
     - 0.268
     - 0.118
     - 0.0817
     - 0.2677, 0.1176, 0.0815
   * - kit nom
     - 0.930
     - 0.461
     - 0.104
     - 0.9277, 0.4599, 0.1041

Stack
-----

The stack is read from the PDK's interconnect technology file
(``sg13g2_typ``, its dielectric and conductor layers) each time the script
runs. Dielectrics stack up from the substrate. A conductor adds no height and
sits at the bottom of the dielectric listed above it. The figures that the
model uses come out as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Bottom to top (um)
     - Minimum width, spacing (um)
     - Oxide around it
     - Series permittivity down to the substrate
   * - Metal2
     - 2.400 to 2.890
     - 0.20, 0.21
     - 4.1
     - 4.502
   * - Metal3
     - 3.430 to 3.920
     - 0.20, 0.21
     - 4.1
     - 4.373
   * - Metal4
     - 4.460 to 4.950
     - 0.20, 0.21
     - 4.1
     - 4.307
   * - Metal5
     - 5.490 to 5.980
     - 0.20, 0.21
     - 4.1
     - 4.267

So Metal4 lies 0.54 um above Metal3 and 0.54 um below Metal5. The substrate is
taken at the bottom of the lowest dielectric (``Trench``). Taken at its top
instead, the Metal2 area capacitance rises from 16.6 to 18.2 aF/um2, which is
the figure of the PDK's Magic deck.

Model
-----

Every wire is at minimum width w = 0.20 um with thickness t = 0.49 um, and ε is
ε0 times the relative permittivity. For each geometry the model gives a low
and a high value, and a table agrees with the stack when it falls between
them.

Line over one plane at height h (bottom of the line to the plane). High and low
are the larger and smaller of two formulas:

* Sakurai and Tamaru (1983): ``C = ε (1.15 w/h + 2.80 (t/h)^0.222)``, within
  6 % of a field solver for 0.3 < w/h < 30 and 0.3 < t/h < 30.
* A round wire of the rectangle's equivalent radius ``r = (w + t)/4`` with its
  centre at ``H = h + t/2``: ``C = 2πε / acosh(H/r)``. The radius is exact for
  a thin strip and 15 % small for a square, so this is a low estimate. It holds
  where Sakurai and Tamaru do not, for narrow wires far from the plane.

The low value uses the oxide's 4.1, the high value the larger of 4.1 and the
series permittivity down to the plane (4.27 to 4.50, because of the nitride
and ``Trench`` layers).

Line between two planes. The low value is the nearer plane by the low formula
plus the plate ``ε w/h`` to the other. The high value is the sum of the two
single-plane high values, which counts the side fringe twice.

Coupling of two neighbours at spacing s. The low value is the plate between
the facing sidewalls, ``ε t/s``. The high value is an isolated pair in a
uniform oxide, ``ε (t/s + K(k')/K(k))`` with ``k = s/(s + 2w)`` and
``k' = sqrt(1 - k^2)``, the conformal map of two thin coplanar strips plus the
sidewall plate. Grounding any further conductor (the other neighbour, the
substrate) lowers the mutual capacitance of two conductors, so the pair is an
upper limit up to the 10 % or so of the thick-strip approximation. Sakurai and
Tamaru's coupling formula is printed as well, but s/h = 0.087 lies far below
its range (0.5 < s/h < 10).

For a line between two neighbours the total lies between the two plates plus
the area term ``ε w/h`` to the substrate, and twice the pair value plus the
high value of the line alone.

At minimum spacing on Metal2 the plate term is 4.1 x ε0 x 0.49 / 0.21 =
0.0847 fF/um and the pair 0.1407 fF/um.

Comparison
----------

Capacitance in fF/um, from ``make extraction-compare`` at commit 809cc7a on
2026-12-21 (``build/checks/extraction/comparison.rst``). The last columns give
each table's value over the high value of the model, or under the low value.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 8 8 8 8 8

   * - Geometry
     - Model low
     - Model high
     - Platform
     - Kit min
     - Kit nom
     - Kit max
     - Platform
     - Kit nom
   * - Metal2 in an array, coupling to each neighbour
     - 0.0847
     - 0.1407
     - 0.1176
     - 0.4113
     - 0.4599
     - 0.5085
     - within
     - 3.27 x high
   * - Metal2 in an array, total with ground
     - 0.1727
     - 0.3636
     - 0.2677
     - 0.8294
     - 0.9277
     - 1.0257
     - within
     - 2.55 x high
   * - Metal2 alone, over the substrate
     - 0.0667
     - 0.0823
     - 0.0815
     - 0.0919
     - 0.1041
     - 0.1163
     - within
     - 1.27 x high
   * - Metal4 alone over Metal3
     - 0.1039
     - 0.1149
     - 0.0943
     - 0.1728
     - 0.1962
     - 0.2200
     - 0.91 x low
     - 1.71 x high
   * - Metal4 alone under Metal5
     - 0.1056
     - 0.1823
     - 0.1111
     - 0.1721
     - 0.1959
     - 0.2207
     - within
     - 1.07 x high
   * - Metal4 alone between Metal3 and Metal5
     - 0.1173
     - 0.2299
     - 0.1517
     - 0.2583
     - 0.2943
     - 0.3316
     - within
     - 1.28 x high
   * - Metal5 alone, over the substrate
     - 0.0543
     - 0.0634
     - 0.0744
     - 0.0879
     - 0.0987
     - 0.1100
     - 1.17 x high
     - 1.56 x high

The kit's min table is above the model everywhere except Metal4 under Metal5,
where the model's range is wide (1.12 to 2.92 times the high value elsewhere),
and its max table 1.21 to 3.61 times.

Conclusion
----------

The platform's rules agree with the stack. Its coupling at minimum spacing,
0.118 fF/um, lies between the sidewall plate (0.085) and the isolated pair
(0.141), and four of the six ground figures fall inside the model's range. The
two outside are near it: Metal4 over Metal3 at 9 % under the low value and
Metal5 alone at 17 % over the high value. The last row of a measured OpenRCX
table also holds the coupling to the neighbour at its spacing (2.52 um), which
may account for the Metal5 figure.

The kit's rules disagree with the stack. Their coupling at minimum spacing,
0.411 to 0.509 fF/um, is 2.9 to 3.6 times the isolated pair, which further
grounded conductors around the pair can only lower. It is also twice the sidewall
coupling of the PDK's Magic deck (``defaultsidewall`` of Metal2, 40.981
aF/um over s - 0.033 um, gives 0.231 fF/um at 0.21 um against 0.460 in the
nom table, and the same factor of 2.0 at 0.42, 1.05 and 2.1 um; worked out
by hand from the deck). Coupling dominates routed nets, so this factor
explains most of the 2.2 to 2.8 times on the double column.

The conclusion is firm for coupling, where the kit's tables lie outside a
range that holds by construction. It is less sharp for the ground capacitance
of a wire alone, where the model's formulas are outside their stated ranges
for the narrow wires high over the substrate, and the kit's nom table is
1.3 to 2.1 times the platform's.

Not checked
-----------

* No field solver was run. The model bounds, and does not replace, a 2D or 3D
  solution of these cross sections.
* Only the typical ITF exists in the PDK, so the kit's min and max tables were
  compared with the same typical stack.
* Wider wires, other spacings, the diagonal tables, TopMetal1 and TopMetal2,
  and the resistance columns were not compared.
* The double column was not extracted again. Its figures (54.8, 62.4, 69.6 and
  24.5 pF) are those given in the integration notes.
