Release 1.1: clock network at the tree stage
============================================

These runs replaced the tree builder of release 1.0 by the clock network of
the block specification, section 15.2, and judged each version at the tree
stage and at global route. Every run starts from the placed database of run
C3, so the placement is the same in all of them. Figures are at the slow
corner on the flow's placement estimate, unless a column says otherwise, and
are read by ``scripts/clock_network.tcl`` and ``scripts/power_estimate.tcl``
(the clock network's power on the workload's activity of C3's sign-off, at
the typical corner). On C3's own tree this estimate gave 24.9 mW against
sign-off's 24.77 mW, and the latencies read 12% longer than sign-off's
extraction.

1. Runs
-------

The table below lists the runs in order. Runs K1 to K5 kept OpenROAD's tree
builder and changed its options; runs M1 to M5 built the network of section
15.2 in a scratch script; runs N3 to N8 ran the flow's own clock tree stage.
Runs N1 and N2 stopped at the early SRAM clock, hung from free tree nodes
in N1 and fed from the trunk in N2, and N4 never ended (section 2). The K
runs and M1 used the platform's clock wire estimate, and the runs from M3 on
the estimate for Metal4 and Metal5.

.. table:: Tree-stage runs (slow corner, placement estimate)

   ====  ================================================  ========  ========  ======  ================================
   Run   Change                                            Mean ns   Spread    mW      Result
   ====  ================================================  ========  ========  ======  ================================
   K1    C3's options again, no repair                     3.111     0.772     24.9    Reproduces C3's tree
   K2    buf_4 and buf_8, wider clusters, balanced levels  --        --        --      Stopped: early SRAM clock 0.068 ns off
   K3    K2 with tree buffer buf_8 and leaf buffer buf_4   2.623     0.757     16.3    Eight buf_16 delay buffers at the root
   K4    K3 with a buf_8 root                              --        --        --      Stopped: early SRAM clock 0.076 ns off
   K5    K4 with tree buffer buf_4                         --        --        --      Stopped: early SRAM clock 0.123 ns off
   M1    Own network, four levels, no balance              2.462     0.625     7.40    Trunk 1.45 to 1.80 ns at the gates
   M3    Entry repeaters, Metal4/Metal5 estimate, balance  2.162     0.563     7.98    A core_clk gate left out of balance
   M4    Balance to a fixed target, no level padding       1.913     0.355     7.73
   M5    M4 with four levels below every gate              1.909     0.261     7.75
   N3    Flow stage: SRAM buffers on the trunk, repair     1.984     0.255     8.15    1,269 registers over 150 ps slew
   N5    Leaves bounded to 150 um, buf_16 trunk            2.153     0.331     11.1    Largest branch five levels deep
   N6    Only the leaf level bounded                       --        --        --      Stopped: an SRAM buffer 0.132 ns late
   N7    SRAM buffers may move to any earlier trunk node   --        --        --      Stopped: EST-0104 before repair
   N8    Trim by sizing the buffer below each gate         1.944     0.282     10.7    Fast corner: spread 0.186 ns
   ====  ================================================  ========  ========  ======  ================================

2. Findings
-----------

OpenROAD's tree builder uses one buffer type for the whole tree and balances
gated branches by chains of delay buffers at the full clock rate. Smaller
buffers (K3) took a third off the clock network's power, but the spread
stayed at 0.76 ns and the early SRAM clock no longer settled within its
window in three of four runs.

The network of section 15.2 cut the estimate to 7.4 to 11 mW. Without
balance (M1), the gates were reached between 1.45 and 1.80 ns and the
branches below them took 0.62 to 0.99 ns, since a padding buffer driving one
load is faster than a level that drives eight over a long wire. The trunk's
share came mostly from the wire between the port and the root (0.41 ns),
which entry repeaters and an estimate for Metal4 and Metal5, where the clock
is routed, took to 0.3 ns. Balancing each branch by
measured delay buffers after its gate, toward a fixed target (the latest
branch of the first round), brought the spread to 0.26 ns (M5). A target that
followed the latest branch each round crept upwards (M3), because overshoot
made a new latest branch.

The flow stage (N3) met setup and hold at global route with no overflow,
but grouping the leaves by count alone left 1,269 registers over the 150 ps
clock slew limit at global route, the case of review finding R21. Bounding
every level in span (N4) never ended, since far nodes above the
leaves could not meet. Bounding the leaves only at 150 um took the worst
register slew to 116 ps (N5), at the cost of more leaves (1,658 buf_4 against
1,047) and more delay buffers.

Bounding only the leaves (N6) took the largest branch back to four levels and
the latest branch from 2.15 to 1.95 ns. Its record SRAM could not move up a
level, since the node above was full, so N7 lets a late SRAM buffer move to
the latest trunk node within 600 um that is earlier by at least the miss, and
then slows it to the target. N7 stopped before repair (EST-0104), because the
last SRAM move edited nets after the estimate. The stage now estimates again
before repair, and the same database repaired by hand met setup and hold at
the tree stage (WNS 0, hold +0.047 ns).

In N8 the delay buffers left the branches 1.84 to 2.00 ns, and four rounds of
trimming the buffer below each gate took the worst branch from 0.114 to 0.103
ns of its target. The SRAM pins came 0.725 to 0.847 ns ahead of the register
mean, so one band macro stayed 0.075 ns late: no trunk node within reach was
both earlier by the miss and free. The table below compares the network of N8
with C3's tree at the same stage.

.. table:: Clock network of run N8 against release 1.0 at the tree stage

   ====================================  ===========  =========
   Figure (slow corner, estimate)        C3 (K1)      N8
   ====================================  ===========  =========
   Clock network power, typical corner   24.9 mW      10.7 mW
   Clock cells                           3,656        4,018
   Mean register latency                 3.111 ns     1.944 ns
   Spread, slow corner                   0.772 ns     0.282 ns
   Spread, fast corner                   --           0.186 ns
   Cells from the port to a register     15 to 23     10 to 15
   Worst register clock slew             --           116 ps (N5)
   SRAM pins ahead of the register mean  --           0.725 to 0.847 ns
   ====================================  ===========  =========

3. Not run
----------

None of these runs was routed in detail, so none has sign-off's extraction.
The estimate's latency read 12% long on C3's tree, and how it reads on the new
network is the first thing that the trial run of the whole flow measures.

4. Runs from run R2's placement
-------------------------------

Runs N9 to N15 started from the placed database of release run R2 (commit
719bbae, the estimate with Metal5 at 0.199 fF/um) and ran the clock tree
stage, and some of them global routing, on frozen copies of the flow with 3
to 5 threads. Their commit is a dash; the flow of N14 is that of commit
8b20ce4. "Target" is the latest branch of core_clk in the first balance
round, which every branch is then brought up to, so the mean insertion
follows it. Figures at global route come from ``scripts/clock_report.tcl``
with the global-route estimate. R2's own clock tree stage is the first row.

.. table:: Tree-stage and global-route runs from R2's placement (slow corner)

   ====  ==============================================  ======  =========  =========  =========  ========  ============================
   Run   Change                                          Target  Mean, GR   Spread,    SRAM       WNS, GR   Result
                                                         ns      ns         GR ns      ahead, GR
                                                                                       ns
   ====  ==============================================  ======  =========  =========  =========  ========  ============================
   R2    Flow of commit 719bbae, four levels             2.223   2.414      0.496      0.555 to   -0.089    1,024 delay buffers
                                                                                       0.856
   N9    Three levels below every gate, the one deeper   2.148   --         --         --         --        1,122 delay buffers; last
         branch hung a trunk level higher                                                                   trim round 0.211 ns off
   N10   N9 with a repeater beside a trunk node for      2.308   --         --         --         --        Stopped: 38 repeaters,
         each load over 300 um away                                                                         1,874 delay buffers
   N11   N9, branches above the 80th percentile hung a   2.085   --         --         --         --        Stopped: last trim round
         trunk level higher                                                                                 0.359 ns off
   N12   N11 with the trim's last steps checked          2.085   --         --         --         --        Stopped: an SRAM clock
                                                                                                            0.155 ns late
   N13   N12 keeping the node above each SRAM buffer     2.136   2.343      0.365      0.642 to   -0.205    12 branches hung
         free                                                                                  0.886
   N14   N9 with the trim's last steps checked, and      2.148   2.351      0.321      0.742 to   -0.031    Flow of commit 8b20ce4
         global routing repairing to a 0.8 ns slew                                             0.892
   N15   N13's tree, global routing as N14               2.136   2.339      0.364      0.639 to   -0.006
                                                                                       0.882
   ====  ==============================================  ======  =========  =========  =========  ========  ============================

Findings:

- In R2 the only branch with four levels below its gate (153 buffers) made
  every other branch carry a pad buffer; hanging it one trunk level higher
  (N9) took the target 75 ps earlier and removed 313 pad buffers.
- The latest branch is not a deep one. On R2's global routes the register
  behind ``u_projection.u_s7_gate`` is reached at 2.22 ns: 0.58 ns to the
  trunk's root output (port, two entry buffers), 0.48 and 0.24 ns for the
  second and third trunk levels (the root drives 0.68 pF, seven loads
  across the die, and its slew of 0.25 ns slows the level below), 0.20 ns
  in the gate and 0.72 ns in the branch. Of the branches' own latencies in
  N9, the median is 1.748 ns and the 90th percentile 2.018 ns, so the tail
  sets the target.
- Repeaters beside the trunk nodes (N10) made the median faster (1.696 ns)
  but added a stage to some of the latest branches, and the target rose.
- Hanging the late branches higher (N11 to N13) used the free loads that
  the SRAM clock buffers need: N12 left one SRAM clock 0.155 ns late, and
  with those nodes kept free (N13) only 12 branches moved. At global route
  N13 gained 8 ps of mean insertion over N14 and lost 43 ps of spread and
  100 ps of SRAM advance, so the flow keeps N14 without it.
- The trim had never checked its last round: N9 and N11 ended it 0.211 and
  0.359 ns off. Taking back a step that made a branch worse, and sizing
  that branch no further, took the worst branch to 0.082 ns (N12, N14), and
  the spread at global route from 0.496 ns (R2) to 0.321 ns (N14).
- None of these runs brings the mean insertion within 2.0 ns at global
  route: the trunk and the gate take about 1.5 ns before the branches.
- A first try of N15's global routing with a repair margin of 25% in place
  of the lower slew limit stopped with RSZ-3006, when the resizer could not
  buffer in front of an SRAM input buffer that is kept from it.
