r30: port buffers and a clock balance before hold repair
========================================================

Run r30 tried four forms of two flow changes on the synthesized netlist of run r29 (the clean
clone of 55d9a03), in build folders of their own, beside r29's global and detailed routes. The
placement, clock tree and global route stages ran with the scripts of each trial, by hand or
through make, at 8 or 4 threads as named with each figure, partly in swap. Trials C and D are
the forms now in main (cf2747d and eba16b8). Nothing of r30 was routed in detail.

The causes come from run r28. Sign-off's electrical check found 49 ports that meet logic with
no buffer between (ahb_haddr, the test and BIST controls, some stream keep bits, 12 scan
outputs and the three reset-gated outputs). And 552 input paths missed their budgets at SS
behind delay cells that the clock tree stage's hold repair had put on the input pins, two or
three on each ``pt_in_data`` bit: the tree was balanced only on global routes, after that
repair, and the balance moved the mean arrival later, so that the padding became surplus
(``pt_in_data[155]``: three ``HB4xp67`` cells, 662 ps at SS, 220 ps of spare hold at FF).

Trial A: port buffers at placement and a balance in the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage put a ``BUFx4`` at every signal port with ``buffer_ports``, except
``core_rst_n``, whose branch drivers stay at the pin. The clock tree stage ran the balance of
the global route stage (moved into a procedure) on placement wires, after the slew passes and
before hold repair::

    [INFO RSZ-0027] Inserted 871 BUFx4_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1252 BUFx4_ASAP7_75t_L output buffers.
    place: s_axis_tready gated at (3.2, 182.8) by AND2x4_ASAP7_75t_L, driven by BUFx12f_ASAP7_75t_L, slack 113.9 ps
    cts: before the balance, leaf drivers 269.2 to 396.4 ps, 99% of clock pins by 387.9 ps
    cts: balance pass 2, 2485 clock delay buffers for 387.9 ps at 26.9 ps each, leaf drivers 366.3 to 409.5 ps
    [INFO RSZ-0046] Found 2939 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3493 hold buffers.

On placement wires (flow constraints, SS and FF, 8 threads) the input paths that miss their
budgets fell on every bus whose registers the tree clocks late, and rose where the balance
delayed early registers behind inputs without delay cells:

========================== ========================= =========================
Input bus, failing paths   r29 clock tree            trial A clock tree
========================== ========================= =========================
``pt_in_data``             243, worst -193.3 ps      41, worst -60.6 ps
``pt_in_valid``            21, -8.1 ps               0
``m_axis_data_tready``     26, -89.8 ps              6, -22.2 ps
``m_axis_desc_tready``     56, -172.1 ps             49, -182.0 ps
``s_axis_tkeep``           8, -70.2 ps               12, -158.5 ps
``s_axis_tvalid``          6, -29.5 ps               27, -114.2 ps
hold endpoints, cells      3,137, 4,292              2,939, 3,493
trunk nets, tree slew      50, 73.7 ps               139, 67.0 ps
========================== ========================= =========================

The global route then found 4,311 clock nets against r29's 1,826, and its overflow had not
cleared after 30 of its 50 extra iterations, where r29's cleared in 7. The run was stopped
there. The 89 extra trunk nets are the nets from the last delay buffer of a chain to a leaf
buffer, which drive only a buffer; a chain should not count as trunk.

Trial B: port buffers at placement alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the placement of trial A and the clock tree stage of main (4 threads), the tree came out
as in r29 (50 trunk nets, 70.5 ps tree slew, hold +4.9 ps), and the global route found the same
1,826 clock nets, but its overflow had still not cleared after 18 extra iterations. It was
stopped there to keep memory for r29's detailed route. Trial C below, with 83 buffers, needed 14
iterations, so the count of extra iterations moves with small changes, and neither trial A nor
trial B shows whether its global route would have converged.
A bin count of the placement (10 um bins) showed the same densities as r29 except for a few
hundredths in bins along the north edge of the pass-through column, so the cause is most
likely wiring, not density: the column carries 513 pins on 33 um at each end, and each bit
gained a cell and a net between pin and register.

Trial C: buffers at the ports that still need one, in the global route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage now buffers, before its first global route, each port that still meets
a cell other than a buffer, an inverter or a delay cell, after the clock tree stage's hold
repair has put delay cells on most input pins. On r29's clock tree database (main's placement
and tree, 4 threads)::

    route: 83 port buffers
    route: global route wns -10398.2 ps, tns -23732083.8 ps, hold 5.1 ps
    route: 2 slew, 0 capacitance and 0 fanout violations on global routes

The first try stopped at the electrical repair with ``EST-0104`` (inconsistent parasitics
state), because the new nets were stale in the placement estimate; the stage now makes the
estimate again after the buffers. The global route cleared its overflow after 14 extra
iterations (r29: 7), at 43.48% of tracks (42.97%), with 26,881 um2 (26,851). The 83 ports are 18
AHB address and control inputs, 19 AHB read data outputs, 21 scan ends, ``bist_done``,
``bist_mode``, ``fabric_rst_n`` and ``test_mode``, 13 stream keep bits, five descriptor keep
bits and the three reset-gated outputs (listed from the same database by the stage's own
code, run alone). Two pins stay over the kit's slew limit on the global routes, which the ECO stage
repairs on the routed wires. The input paths at SS on the global routes (flow constraints)
came out as in r29 (``pt_in_data`` 466 failing against 475), so the buffers do not move them.

Trial D: trial C with the balance before hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial D ran the clock tree stage with the balance of trial A and the global route stage of
trial C, from main's placement (4 threads, by hand)::

    [INFO RSZ-0046] Found 2973 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3546 hold buffers.
    cts: 137 trunk nets at double width and spacing
    cts: wns -9962.4 ps, tns -22750591.7 ps, hold 3.6 ps (slow and fast corners)
    route: 93 port buffers
    route: before the balance, leaf drivers 310.0 to 389.6 ps, 99% of clock pins by 384.3 ps
    route: balance pass 2, 1990 clock delay buffers for 384.3 ps at 27.1 ps each, leaf drivers 366.8 to 399.1 ps
    route: global route wns -10426.2 ps, tns -23637851.1 ps, hold 5.0 ps
    route: 4 slew, 0 capacitance and 0 fanout violations on global routes

The global route cleared its overflow after 12 extra iterations. On the global routes the
leaf drivers spread again from the placement estimate's 366 to 410 ps to 310 to 390 ps, so the
second balance added 1,990 delay buffers, 4,410 in all against r29's 1,581. The input paths
that miss their budgets at SS on the global routes (flow constraints, the project's probe of
the global route database, not sign-off):

========================== ========================= =========================
Input bus, failing paths   r29                       trial D
========================== ========================= =========================
``pt_in_data``             475, worst -257.4 ps      0
``pt_in_valid``            26, -51.0 ps              10, -9.1 ps
``s_axis_tdata``           4, -47.2 ps               0
``s_axis_tkeep``           18, -103.4 ps             4, -54.2 ps
``s_axis_tvalid``          14, -63.1 ps              0
``m_axis_desc_tready``     28, -90.4 ps              28, -90.6 ps
``m_axis_data_tready``     23, -35.0 ps              22, -31.5 ps
hold cells                 4,355                     3,561
clock delay buffers        1,581                     4,410
area with macros           26,851 um2 (61%)          27,221 um2 (62%)
========================== ========================= =========================

The ready inputs ``m_axis_desc_tready`` and ``m_axis_data_tready`` do not move: they reach
clock-gate enables through logic, which is their cause, not padding. Both forms are now in main.
The clock tree stage of main counts the net from the last delay buffer of a chain to a leaf
buffer as a trunk net (137 against 50), which is left as it ran. The extra clock power of the
2,829 delay buffers and their share of the virus drop have not been measured; r28's drop
stood at 1.66% (VDD) against 2.4%.

What was not run: a detailed route of trials C or D, sign-off on them, and trial D at the
flow's 8 threads.
