Runs
====

``runs.csv`` has one line for each run of the flow that decided something,
failed ones included. Each line names the commit of the RTL and scripts it ran
on. The ``.rst`` files beside it record the cause and the fix. Slacks are
sign-off's where the run is a sign-off run, and the flow's own report
otherwise.

``signoff.csv`` is written by the sign-off command's ``--record`` option (run
signoff-2) and holds the figures that its record check compares with later
runs; it is not edited by hand.

=================== =================================================
Column              Meaning
=================== =================================================
run                 name of the record
commit              commit of the inputs
stage               last stage reached
lanes               LANES of the run
cells               synthesized cells (placed cells after placement)
wns_ps, tns_ps      setup slack at the slow corner, worst and total
hold_ps             hold slack at the fast corner, where timed
overflow            global-placement overflow, or routing overflow
drc                 router DRC violations, where routed
area_um2            cell area without macros
utilization_pct     cells, taps and macros over the core
=================== =================================================
