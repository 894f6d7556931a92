.. ============================================================================
.. label_table_spread.rst    Run L1, the label table spread at placement
.. ============================================================================

Label table spread
==================

1. Run
------

Run L1 is the flow of release run C3 with the label table
(``u_labeling.u_table``) placed at a lower density. It started from C3's
power grid database and ran each stage's script from global placement to
the finish stage with 4 threads, at commit e400e9f. The sign-off
extraction of the routed block (``signoff run signoff/alsephina_mos.toml
-j 4 --only parasitics -D stage=12_finish``) and the two steps of ``make
correlation`` followed. C3 ran with 8 threads. The unchanged flow, run
again from the same database with 4 threads, gave a global-route database
identical to C3's byte for byte, so C3 stands as the reference and every
difference below comes from the change. The stages took the times below.

.. table:: Stages of run L1

   ==================  ==========  ================================================
   Stage               Time        Result
   ==================  ==========  ================================================
   Global placement    6 min       two placements, see section 3
   Scan stitching      1 min       9 chains
   Detailed placement  2 min       placed
   Clock tree          5 min       WNS -1.309 ns, hold -0.271 ns (C3 -0.081 ns,
                                   -0.028 ns)
   Global route        10 min      no overflow, WNS -0.417 ns, hold +0.037 ns
   Detailed route      80 min      0 violations after 5 iterations
   Finish              35 min      antenna repair, fill; WNS -0.227 ns on the
                                   flow's extraction (C3 -0.467 ns)
   Sign-off            3 min       extraction before the ECO
   extraction
   ==================  ==========  ================================================

2. Cause
--------

The record of closure run C2, section 2, puts the 0.9 ns between global
routing and sign-off on the label table, whose wires were thought to crowd
Metal2 and Metal3 because its cells are packed densely. C3's databases were
measured again before the change. The table's cells are its 1,361 registers
and clock gates and the gates that feed only them or are fed only by them,
9,486 cells and 173,698 um2 at global routing. They lie east of the line
SRAM, between x = 1,397 and 2,253 um and y = 777 and 1,117 um (5% to 95% of
the cells). The block was cut into 40 um squares, and the table's squares
are those where its cells hold at least half of the cell area:

.. table:: The label table against the rest of the block in run C3

   ==============================  ==============  ===================
   Figure                          Table squares   Other occupied
                                                   squares
   ==============================  ==============  ===================
   Cell utilization, placed        0.50            0.54
   Cell utilization, global route  0.57            0.62
   Route guides, Metal2            1.12            1
   Route guides, Metal3            1.21            1
   Route guides, Metal4            1.82            1
   Route guides, Metal5            1.80            1
   ==============================  ==============  ===================

Route guides are the length of guide per unit area, relative to the other
squares. The table's cells are therefore no denser than the rest, and
global routing had no overflow anywhere, but the table carries more wire,
most of all on Metal4 and Metal5, where the long nets of its label decoders
run. Its two-pin nets took no detours (routed length over the half
perimeter: median 1.004, against 1.001 elsewhere).

The three nets of the worst path that the C2 record names run mostly on
Metal5 in C3's routed block:

.. table:: Routed length of the worst path's nets in run C3

   ==========================  ========  ========  =========  ==========  ==========
   Driver                      Routed    Metal5    Estimate   Sign-off    Metal5 at
                                                                          0.196 fF/um
   ==========================  ========  ========  =========  ==========  ==========
   ``_091528_/Y`` (nor2_1)     298 um    181 um    36.9 fF    71.2 fF     59.1 fF
   ``_092561_/Y`` (nor2_2)     459 um    288 um    54.4 fF    95.8 fF     87.8 fF
   ``_095830_/Y`` (o21ai_1)    199 um    128 um    23.2 fF    44.2 fF     37.5 fF
   ==========================  ========  ========  =========  ==========  ==========

A least-squares fit of the sign-off extraction (slow corner) of each net
against its routed length on each layer, over the 22,338 nets of more than
20 um, gives the capacitance per length below, beside the values of the
flow's estimate. Metal5 is the one layer where they part:

.. table:: Wire capacitance per length, sign-off against the estimate (fF/um)

   =========  ==========  ========  ====================
   Layer      Sign-off,   Estimate  Sign-off, table nets
              all nets
   =========  ==========  ========  ====================
   Metal2     0.166       0.169     0.162
   Metal3     0.181       0.183     0.203
   Metal4     0.165       0.166     0.173
   Metal5     0.199       0.086     0.229
   =========  ==========  ========  ====================

The ratio of sign-off to estimated capacitance follows the share of a net
on Metal5: median 0.83 below a quarter, 1.20 and 1.56 in the middle
quarters and 1.97 above three quarters. The same C3 global-route database
timed with 0.196 fF/um on Metal5 and no other change reads WNS -0.797 ns,
on ``free_label[6]`` as sign-off does (-0.924 ns). Most of the gap is
therefore the estimate's Metal5 capacitance, 0.78 of the 0.90 ns. The
table's own wires extract 13% (Metal3) and 17% (Metal5) above the other
nets' (0.179 and 0.196 fF/um), which is the part of the gap that crowding
explains and spreading can reduce.

3. Change
---------

Global placement in this OpenROAD takes no padding per instance: with the
1,361 registers padded by 8 sites through ``set_placement_padding``, its
movable area (GPL-0036) was unchanged. The table is therefore spread with a
partial placement blockage. ``flow/global_place.tcl`` first runs a placement
without timing to an overflow of 0.3 (49 s), takes the box from 5% to 95% of
the positions of the registers named by ``label_table_cells``, and puts a
blockage of ``label_table_density`` (80%) on it. Every cell then goes back
to its unplaced state, the timing-driven placement runs as before, and the
blockage is removed before the database is written, so legalization and
every later stage see the flow of C3. With a wrong name pattern the stage
stops after the first placement (``label table: 0 registers match``).

The value of 80% was meant to remove a fifth of the table's sites and
bring its Metal3 guides to the block's level, if wire density falls with
the square root of the area. In L1 the blockage covered 1,350 to 2,311 um
by 741 to 1,120 um and blocked 61,945 um2 of sites.

4. Results at global route
--------------------------

The figures of L1 against C3 at global routing, with the flow's estimate,
are given below. Timing is at the slow corner for setup and the fast corner
for hold.

.. table:: Run L1 against run C3 at global routing

   ====================================  ==============  ==============
   Figure                                C3              L1
   ====================================  ==============  ==============
   Setup WNS                             -0.022 ns       -0.417 ns
   Setup TNS                             -0.025 ns       -1.870 ns
   Hold WNS                              +0.048 ns       +0.037 ns
   Worst label table endpoint            +0.027 ns       +0.039 ns
   Label table endpoints below 0.1 ns    7 of 1,264      6 of 1,264
   Label table nets, route guides        1,222,730 um    1,251,278 um
   Label table nets, wire capacitance    107,243 fF      114,363 fF
   Cell utilization in table squares     0.57            0.50
   Table squares                         213             242
   Route guides in table squares,        1.12 / 1.21 /   1.00 / 1.09 /
   M2 / M3 / M4 / M5                     1.82 / 1.80     1.40 / 1.41
   Global route wirelength               5,066,913 um    5,191,387 um
   Global route usage                    29.63%          30.53%
   Design area                           2,256,329 um2   2,261,517 um2
   Utilization                           65%             65%
   ====================================  ==============  ==============

The spread worked as a placement: the table covers 14% more squares, the
cell utilization of its squares fell by 13%, and its guides on Metal4 and
Metal5 fell from 1.8 to 1.4 times the rest. Its nets grew by 2% in length
and by 7% in estimated capacitance. The label table's paths kept their
slack at global routing, and the three nets of the C2 record are no longer
on the worst path.

The block as a whole got worse. The table grew mostly to the west, and
its neighbours moved: the labeling logic and the residual test
(``u_test``) by 70 to 90 um to the west, the pixel delay line by 110 um to
the south at its median. The clock tree stage ended at WNS -1.309 ns
(C3 -0.081 ns), and after the repairs of global routing the worst path is
``u_pixel_delay.g_stage[8].fields[13]`` to ``u_test.s9_residual_x[4]``:

.. code-block:: text

   C3  clock 3.248 ns at launch, 3.312 ns at capture, data 7.058 ns   slack +0.911 ns
   L1  clock 3.384 ns at launch, 3.061 ns at capture, data 8.053 ns   slack -0.417 ns

Between the same two registers the data path is 1.0 ns longer, through
other gates of the same adder after the repairs, and the clock latencies
moved 0.39 ns against it. None of it is in the label table.

5. Results after routing
------------------------

The recipe of ``make correlation`` on L1's global routes and its sign-off
extraction gave:

.. code-block:: text

   endpoints compared           1200
   slack, estimate minus sign-off: mean 0.067 ns, median -0.006 ns, min -0.475, max 1.248
   WNS estimate -0.417 ns, sign-off -0.698 ns
   nets compared 3831, wire capacitance sign-off / estimate: median 0.724, 10% 0.309, 90% 1.153

The figures before the ECO, at the slow corner, are compared with C3's
below. The endpoints are those that the recipe compares, the 300 worst of
each path group at sign-off.

.. table:: Run L1 against run C3 on the sign-off extraction before the ECO

   ===========================================  ==============  ==============
   Figure                                       C3              L1
   ===========================================  ==============  ==============
   Setup WNS, sign-off                          -0.924 ns       -0.698 ns
   Setup WNS, global route                      -0.022 ns       -0.417 ns
   Gap between the two                          0.902 ns        0.281 ns
   Worst endpoint at sign-off                   ``free_label``  ``u_test``
   Worst label table endpoint, sign-off         -0.924 ns       -0.476 ns
   ``free_label[0..6]``, estimate minus         0.87 to 0.96    0.46 to 0.50
   sign-off                                     ns              ns
   Worst ``north_east_root`` (table lookup)     -0.595 ns       -0.054 ns
   Table endpoints, estimate minus sign-off     70 of 285       101 of 241
   above 0.3 ns
   Table nets, sign-off Metal3 / Metal5         0.203 / 0.229   0.201 / 0.217
   (fF/um)
   Other nets, sign-off Metal3 / Metal5         0.179 / 0.196   0.186 / 0.192
   (fF/um)
   ===========================================  ==============  ==============

The spread cut the crowding of the table's wires by a quarter to a third
(Metal3 from 13% to 8% above the other nets, Metal5 from 17% to 13%), in
line with the lower guide density. The table's allocation loop came out
0.45 ns better at sign-off. Its worst path in L1 runs through other
decoder gates, buffered at placement, and has no stage above 0.62 ns,
where C3's nor2_1 took 0.98 ns. One run does not separate how much of this
comes from the spread and how much from the different buffering. More of
the table's endpoints are 0.3 ns or more optimistic at global routing than
in C3, so the spread did not make the table's estimate more trustworthy.

Neither goal of the next release is met. The gap between global routing
and sign-off is 0.28 ns (at most 0.1 ns is wanted), and the worst slack
before the ECO is -0.698 ns (at least -0.15 ns is wanted), now on the
residual test path of section 4, which its own gap of 0.35 ns takes from
-0.345 ns to -0.698 ns.

The estimate's Metal5 value still parts from the extraction as in C3 (fit
0.195 fF/um). Timed with 0.196 fF/um on Metal5, L1's global routes read WNS
-0.897 ns on the same ``u_test`` endpoint, 0.20 ns below sign-off, where C3's
read 0.13 ns above it. The layer value explains most of C3's gap, but it
does not bring either run within 0.1 ns on its own.

6. Not run or not checked
-------------------------

The ECO rounds and the full sign-off were not run on L1, so its hold
(-0.114 ns at the finish stage) and its electrical figures were not
repaired or judged. Only the slow corner's extraction was compared. Only
one density (80%) was tried, and the block was not placed again with the
table's padding at legalization only, because the table's nets took no
detours (section 2). The Metal5 capacitance was only tried by timing the
global routes of C3 and L1 with the changed value. The flow's estimate and
every stage after placement are unchanged. The squares, guide lengths,
capacitance fits and detours of sections 2, 4 and 5 were measured with
scripts that are not part of the repository.

7. Outcome
----------

The spread is not kept in the flow. Commit e400e9f added it, and the commit
after the merge of this record took it out again, because it cost the block
0.4 ns at global routing for a gap that it closed only in part. It stands as
the first of the attempts on the correlation target of release 1.1, and the
Metal5 value of the estimate is the next.
