Make signoff of ee2c378
=======================

Commit ee2c378 carries the soft levels (runs/soft-levels.rst): 4-bit soft codes that name eight levels in quarter steps, summed on the levels in the deinterleaver and costed with 10-bit path metrics in the Viterbi decoder. Against dfd55e9 the RTL differs in rtl/soft_scale.sv, rtl/deinterleaver.sv, rtl/viterbi.sv and rtl/viterbi_acs.sv, and in three new modules (rtl/soft_code.sv, rtl/soft_level.sv, rtl/soft_combine.sv). The ECO stage gains two passes in flow/eco.tcl and one case in eco/slew.tcl that the first two sign-offs of this layout called for.

How the run was made
--------------------

``make final THREADS=12`` ran on a clean clone of 27897a5 into an empty build folder from 04:12 to 06:00. The bench cases, records and documents of the commits that followed change nothing that the flow reads, and the clone, moved to 748f71a, ran ``make signoff THREADS=12`` on that build folder from 06:03; its stamps follow their inputs' content, so the run began at sign-off. Two items failed, and the run was stopped before DRC and the project checks:

.. code-block:: text

   FAIL  antenna      fail nets: 1 nets break an antenna rule: net2226 on met4 at u_cell_search.u_pre0.u_macro/din0[18] (ratio 10659.87, at most 9050.84)
   FAIL  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst u_cell_search.pre1_p1_rdata[1]_reg/SCE 0.7973 ns (at most 0.75)

net2226 runs 432 um from wire2226 (buf_8) to the top edge of u_pre0. Its pin was clean on the routed database, so the ECO's split of sram inputs over the ratio did not take it, the ECO's reroute ended a met4 run on it, and 33 diodes beside the pin left it over the ratio. net5033 is a net of the ECO's electrical repair: load_slew5034, a buf_4 that the repair placed by its Steiner tree at u_pre1's bottom edge, drives three scan enables above the macro over 650 um of guides round it, where the repair had loaded it by its pins' half perimeter of 483 um. Commit 58292ca adds to flow/eco.tcl a split of sram inputs over the ratio after the reroute and a slew pass on guide parasitics before the detailed route; its ECO showed the guide estimate under 0.70 ns for net5033 and was stopped. Commit fa55c47 loads each net kept round a macro by the span of its guides as the ECO loads a new net (1.45 times met1's 0.172 fF/um up to four pins), which gives net5033 the 0.173 pF that sign-off extracted. The clone, moved to fa55c47, ran make final again from the ECO at 06:41 (net5033's driver went to buf_6 at 0.538 ns on the loaded guides, and din0[18] was split after the reroute, leaving no antenna violation), and make signoff from 07:12. Sign-off then passed antenna and every other check but one:

.. code-block:: text

   FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst _69427_/Y 0.7538 ns (at most 0.75), _69428_/B 0.7538 ns (at most 0.75)
   SIGNOFF FAIL jaipur_rx (not signed off): 28 passed; failed: electrical

_69427_ is an a222oi_1, the only size of a222oi in the library, driving a nand2 23 um away. On the routed parasitics that the ECO reads its edge was 0.769 ns, and eco/slew.tcl found no larger size and left it. With a buf_2 beside it for its loads the edge is 0.42 to 0.56 ns for 1 to 4 fF of wire (OpenSTA on that final database), and the path through it has 6.37 ns of setup slack. Commit ee2c378 buffers such a driver in eco/slew.tcl, and the clone, moved to ee2c378, ran make signoff from the ECO at 07:48, after that run was stopped before its project checks. The machine ran nothing else beside these runs but edits and one-thread OpenSTA sessions on their databases.
