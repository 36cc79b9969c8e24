Runs
====

``runs.csv`` has one row for each run that a record in this folder describes. ``signoff.csv`` is written by
``signoff run --record`` and holds the sign-off figures of each recorded run.

===================== =====================================================================================
Column                Content
===================== =====================================================================================
``wns_ps``            worst setup slack of the stage, func mode at SS, in ps
``tns_ps``            total negative setup slack, in ps
``hold_wns_ps``       worst hold slack, every mode, in ps (sign-off rows at FF)
``overflow``          global-route overflow
``drc``               detailed-route violations
``std_cell_area_um2`` standard-cell area without SRAMs, tap cells, fill or decap, in um2
===================== =====================================================================================

The area column is the quantity that sign-off reports as ``cell_area_um2``. Where a stage reported a design area
that counts the SRAMs and tap cells, those were subtracted: 5,617.92 um2 for the 12 fakeram7_256x32 and 2
fakeram_256x64 at TAPS = 3, and 176.71 um2 for the tap cells of the floorplan (measured on the routed database of
run route-r2, whose design area of 17,018 um2 is 11,223 um2 of standard cells). Synthesis rows subtract the SRAMs
of their own tap count.
