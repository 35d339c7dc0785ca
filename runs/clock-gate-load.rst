Clock gate groups by load
=========================

The tree stage clones each clock gate so that every copy clocks one compact group of registers (Specification, Clock trees). Until this change a group held at most 8 registers within 90 um of half perimeter. That rule cleared sign-off's clock pin slew at tt (130.52 ps at worst on the routed database of 7cc8978) but made 1,062 clones against 929 with 120 um, and the larger tree left core_clk 3.486 ns of insertion at ss against the limit of 3.5 ns (make signoff of 7cc8978). The count and the span split every group alike, while the slew follows the load alone. With the load estimate below, only 4 of the 1,273 groups that the rule made came over 135 ps, so most of the splits bought nothing.

Fix
---

A gate's registers are now halved across the longer side of their box until each group's estimated load keeps sdlclkp_4 within 140 ps at tt (split_load and gate_load in flow/clock_tree.tcl, called from flow/cts.tcl). The load is the sum of the registers' pin capacitances, read from the Liberty (the larger of ss and ff, about 5% above tt), and the wire, 0.31 fF for each um of the group's half perimeter. At tt the routed slew of the gates of 9deb238 grew by about 2.7 ps for each fF of load and reached 153.6 ps at 49 fF (scan_clk trunk on the clock layers), so 140 ps stands for 44.0 fF. No count limit is kept. The limit of 8 was set for groups of 9 and 10 registers spread over up to 120 um, and the load now covers those.

The 10 ps margin comes from the estimate against the routed figures. Applied to this placement, whose 1,062 and 929 clones match those records, the estimate puts the worst group of each earlier rule above the routed worst of the same groups:

.. list-table::
   :header-rows: 1

   * - Gate groups
     - Worst estimate
     - Worst routed clock pin at tt, sign-off
   * - 8 within 120 um (9deb238)
     - 162.2 ps
     - 153.62 ps
   * - 8 within 90 um (659bc65 with the ECO of 7cc8978)
     - 137.8 ps
     - 130.52 ps

The same group of 7 registers routed to 146.4 ps on 11b4638 and 153.6 ps on 9deb238, so one group moves by about 7 ps with its route. The worst routed pin lay 7 to 9 ps under the worst estimate, and 10 ps covers the route's spread as well.

An uncommitted first version used 0.31 fF/um for every group and kept groups of up to 14 registers. Its tree stage passed every clock figure, but on its global routes 39 clock pins at tt were over 150 ps, and the three worst gates clocked 12, 14 and 12 registers (worst 0.154 ns under _74094__clone_474, 12 registers over 62 um with 27.0 fF of wire). The wire of a group for each um of its span grows with its register count. On those global routes the sdlclkp_4 groups of 4, 6, 8, 10 and 12 registers came to 0.22, 0.26, 0.31, 0.35 and 0.39 fF/um (mean wire less 1.86 fF per pin, over the groups wider than 20 um, from the dump of scripts/clock_levels.tcl). The value for 8 agrees with the 0.31 fF/um of the routed groups of 7 and 8 on 9deb238. The committed estimate keeps 0.31 fF/um up to 8 registers, where it was measured on routes, and adds 0.0175 fF/um for each register beyond 8.

Runs
----

The build folder took main's placement of f3e7825 (``make place THREADS=8`` in the main checkout), and its stamps left only the later stages to run. ``make cts THREADS=4`` ran once with main's flow and once with each version of the change, and ``make hold grt THREADS=4`` and ``make report STAGE=grt`` with each version. Main's tree was not taken through global routing. Insertion, skew and cfg_clk against core_clk come from ``scripts/clock_report.tcl`` at ss and ff, with SPEF=none on cts.odb and, on grt.odb, with a SPEF that ``estimate_parasitics -global_routing -spef_file`` wrote. The clock pin slew at tt comes from ``scripts/clock_levels.tcl`` (CORNER=tt, SPEF=none or global), and the count over 140 ps from a one-off query of the same slews. Setup and hold come from ``make report STAGE=grt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - main (f3e7825)
     - first version
     - committed (deabb8b)
   * - clock gate clones
     - 1,062
     - 836
     - 857
   * - core_clk ribs, branches, leaf drivers
     - 46, 269, 1,410
     - 31, 161, 1,232
     - 31, 160, 1,250
   * - leaf delay cell target, tree stage and global routes
     - 3.365 ns, not run
     - 3.075 ns, 3.315 ns
     - 3.065 ns, 3.167 ns
   * - clock pins at tt, tree stage: over 150 ps, over 140 ps, worst
     - 0, 0, 0.130 ns
     - 0, 0, 0.135 ns
     - 0, 0, 0.130 ns
   * - core_clk insertion and skew at ss, tree stage
     - 3.459, 0.370 ns
     - 3.196, 0.370 ns
     - 3.144, 0.325 ns
   * - core_clk insertion and skew at ff, tree stage
     - 1.445, 0.174 ns
     - 1.320, 0.143 ns
     - 1.320, 0.141 ns
   * - cfg_clk against core_clk at ss and ff, tree stage
     - +0.063, -0.074 ns
     - +0.007, -0.022 ns
     - +0.112, -0.039 ns
   * - clock pins at tt, global routes: over 150 ps, over 140 ps, worst
     - not run
     - 39, 273, 0.154 ns
     - 1, 151, 0.154 ns
   * - core_clk insertion and skew at ss, global routes
     - not run
     - 3.385, 0.360 ns
     - 3.240, 0.361 ns
   * - core_clk insertion and skew at ff, global routes
     - not run
     - 1.429, 0.172 ns
     - 1.353, 0.150 ns
   * - cfg_clk against core_clk at ss and ff, global routes
     - not run
     - -0.029, -0.085 ns
     - -0.029, -0.051 ns
   * - setup at ss on the global routes (core_clk, cfg_clk, rx_fclk)
     - not run
     - +1.152, +4.488, +0.749 ns
     - +1.141, +4.367, +0.747 ns
   * - hold at ff on the global routes (core_clk, cfg_clk, rx_fclk)
     - not run
     - +0.053, +0.037, +0.105 ns
     - +0.051, +0.052, +0.106 ns

The one pin over 150 ps on the committed global routes is an SRAM clock pin, u_deinterleaver.u_dint_mem.u_macro/clk0 at 0.154 ns behind its own buffer core_clk_sram_0, and no gate drives it. The worst register pin is 0.148 ns behind the leaf buffer core_clk_leaf_81, and the worst gate's pins are at 0.147 ns (_74093__clone_480, an sdlclkp_2 over 6 registers). The balance step had sized that gate down from sdlclkp_4.

Stages from scripts/clock_report.tcl at ss, main's tree at the tree stage, with the leaf delay cells counted as stages::

    core_clk  stage  cells   min ns  mean ns   max ns
                  4     46    2.189    2.368    2.651
                  5    269    2.382    2.606    2.995
                  6   1410    2.572    3.005    3.435
                  7   1360    3.063    3.354    3.458
                  8     33    3.365    3.410    3.446

The committed change, tree stage::

                  4     31    2.031    2.159    2.341
                  5    160    2.190    2.439    2.669
                  6   1250    2.415    2.796    3.134
                  7    900    2.836    3.070    3.139

The committed change, global routes::

                  4     31    2.012    2.127    2.331
                  5    160    2.154    2.397    2.745
                  6   1250    2.450    2.797    3.201
                  7   1096    2.878    3.121    3.215
                  8      4    3.144    3.174    3.193

Fewer leaf drivers need 15 fewer ribs and about 110 fewer branches, and every stage from the ribs down switches earlier. At the tree stage no leaf driver stands behind a pair of delay cells, against 33 on main's tree. The leaf delay cells aim 0.30 ns lower there, and 0.35 ns lower than the 3.520 ns of 7cc8978 on the global routes.

Aim lowered on merge
--------------------

The global routes of the committed version took the worst register clock pin to 0.148 ns, 8 ps over the aim of 140 ps, and left 151 pins over 140 ps, where the tree stage had estimated 0.130 ns at worst. The 10 ps under the limit were meant for the detailed route alone, so the aim was lowered by those 8 ps to 132 ps (41.0 fF) when the change was merged. No run of the tree stage was made with that aim before the make signoff that follows this record.

Not run
-------

Detailed routing, the ECO, extraction and sign-off were not run on either version, so the routed clock pin slew and the insertion after extraction are not known. The margin above rests on two routed runs. Main's tree was measured at the tree stage only, so the global-route rows have no before column, and the 273 and 151 pins over 140 ps have no figure from main's tree to compare with. The per-register wire term comes from the global routes of the first version, not from routed wires, and those routes put 0.020 fF/um per register between 8 and 12 registers, a little more than the 0.0175 that the estimate uses. The measurements ran beside the flow at one thread, and the tree stages took 32, 28 and 31 min on the shared machine. Every figure rests on the SRAMs' typical-only views and is an estimate.
