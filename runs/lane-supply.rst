Supplies of the sample-lane delay pairs
=======================================

Since 6e9586d the tree stage sets the 14 sample-lane delay cells dont_touch, so that the setup repair at global routing can't remove them. global_connect skips a cell under dont_touch, and the cells were held before any global_connect had run on them, so their supply pins stayed on no net. The route_global log of d868621 named every one of them::

    [WARNING ODB-0383] sample_lane_delay_04433 is marked do not touch and will be skipped in global connections.

Sign-off's grid check, run on the final database of e33c3eb with the ECO of cc5cbcf (``signoff run signoff/jaipur_rx.toml --only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid -j 2``), fails on them::

    FAIL  grid         6 of 7 items passed, 42 s
            fail pins: 56 supply pins are on no net of their kind (global_connect ties cells that were added late): sample_lane_delay_04433/VGND, ...

The routed runs of 83556a9 and e33c3eb were judged without the grid check, so neither record shows it. The tree stage now runs global_connect before set_dont_touch. On the hold-stage database of 11b4638, a scan of every instance's supply pins found none on no net, where the final database of e33c3eb had 56. The same run of sign-off passed size, structure, equiv, crossings, macros, placement and rtl on that database.
