.. ============================================================================
.. runs.rst    Table of layout runs
.. ============================================================================

Layout runs
===========

Each run below was made by ``make`` from the commit given, with 8 threads.
Timing is at the slow corner for setup and the fast corner for hold, from
the stage's own report unless the column says sign-off. Placement figures
use the placement estimate of the wires, global routing those of the
global routes, and sign-off its own extraction of the routed block. A dash
marks a figure that the run did not produce or that was not recorded. The
tree-stage runs of release 1.1 ran single stages from run C3's placed
database with 4 threads, on working copies of the flow that led to commit
429dee9, so their commit is a dash. B1 (SRAM pin buffers) ran the stages
from C3's scan-stitched placement with 4 threads, on the working copy that
led to commit 6c8d6cf, and L1 (label table spread) from C3's power grid
with 4 threads; their commit messages call both of them S1. Trial run R1
ran with 6 threads on a branch that merged the two and was not landed, and
was cut off in its finish stage; the 0 in the DRC column of its detailed
route is the router's own count.

.. table:: Runs

   =====  =========  =================  ===========  ==========  ==========  ========  ======  ============  ===================
   Run    Commit     Stage reached      Setup WNS    Setup TNS   Hold WNS    Overflow  DRC     Cell area     Record
   =====  =========  =================  ===========  ==========  ==========  ========  ======  ============  ===================
   P1     d42a881    placement          -0.286 ns    -2.320 ns   -0.342 ns   --        --      --            First placement
   P2     48df733    placement          -0.17 ns     --          --          --        --      --            First placement
   T1-6   a86f2a0    clock tree         see record   --          --          --        --      --            Clock trees
   G1     49e825c    global route       -0.017 ns    --          +0.037 ns   0         --      --            Clock trees
   D1     ae47a6e    detailed route     --           --          --          0         0       --            --
   F1     3d79b1b    sign-off           -0.384 ns    -2.666 ns   -0.005 ns   0         0       1,149,419     First full pass
                                        (sign-off)                                             um2
   F2     8ebac7d    global route       -0.161 ns    -0.454 ns   +0.050 ns   0         --      --            Second full pass
   F2     8ebac7d    ECO, before        -0.391 ns    -8.507 ns   -0.112 ns   --        0       --            Second full pass
                                        (sign-off
                                        extraction)
   F2     a1adffa    sign-off           -0.250 ns    -0.495 ns   +0.072 ns   0         0       1,187,661     Second full pass
                                        (sign-off)                                             um2
   F3     8b52045    sign-off           +0.200 ns    0 ns        +0.075 ns   0         0       1,191,061     Second full pass
                                        (sign-off)                                             um2
   C1a    b9c6a26    clock tree         --           --          --          --        --      --            Trial run C1
   C1     ade0fb7    global route       -0.117 ns    -0.293 ns   +0.043 ns   0         --      --            Trial run C1
   C1     ade0fb7    ECO, before        -0.168 ns    -2.245 ns   -0.022 ns   --        0       --            Trial run C1
                                        (sign-off
                                        extraction)
   C2     ce2b5f1    global route       -0.022 ns    -0.025 ns   +0.048 ns   0         --      --            Closure run C2
   C2     ce2b5f1    ECO round 1,       -0.925 ns    -11.649 ns  -0.061 ns   --        0       --            Closure run C2
                     before (sign-off
                     extraction)
   C2     e1a7b2e    ECO round 2,       -0.194 ns    -1.101 ns   +0.038 ns   --        0       --            Closure run C2
                     before (sign-off
                     extraction)
   C2     4924e28    partial sign-off   +0.063 ns    0 ns        +0.075 ns   --        --      --            Closure run C2
   C2     1af09c6    sign-off           +0.063 ns    0 ns        +0.075 ns   0         0       1,221,376     Closure run C2
                                        (sign-off)                                             um2
   C3     255ceed    global route       -0.022 ns    -0.025 ns   +0.048 ns   0         --      --            Release run C3
   C3     255ceed    ECO round 1,       -0.925 ns    -11.649 ns  -0.061 ns   --        0       --            Release run C3
                     before (sign-off
                     extraction)
   C3     255ceed    ECO round 2,       -0.194 ns    -1.101 ns   +0.038 ns   --        0       --            Release run C3
                     before (sign-off
                     extraction)
   C3     255ceed    sign-off, and      +0.063 ns    0 ns        +0.075 ns   0         0       1,221,376     Release run C3
                     ``--release``      (sign-off)                                             um2
   K1-5   --         clock tree         --           --          --          --        --      --            Clock network 1.1
   M1-5   --         clock tree         --           --          --          --        --      --            Clock network 1.1
   N3     --         global route       0.000 ns     0 ns        +0.017 ns   0         --      --            Clock network 1.1
   N7     --         global route       -0.047 ns    -0.047 ns   +0.048 ns   0         --      --            Clock network 1.1
   N8     --         clock tree         0.000 ns     0 ns        +0.046 ns   --        --      --            Clock network 1.1
   B1     --         global route       -0.016 ns    -0.044 ns   +0.047 ns   0         --      --            SRAM pin buffers
   B1     --         finish (flow's     -0.456 ns    -3.758 ns   -0.013 ns   --        0       --            SRAM pin buffers
                     extraction)
   L1     e400e9f    global route       -0.417 ns    -1.870 ns   +0.037 ns   0         --      --            Label table spread
   L1     e400e9f    ECO, before        -0.698 ns    --          --          --        0       --            Label table spread
                     (sign-off
                     extraction)
   R1a    --         global route       -0.011 ns    --          +0.049 ns   0         --      --            Trial run R1
   R1b    --         global route       -0.007 ns    --          +0.043 ns   0         --      --            Trial run R1
   R1b    --         detailed route     --           --          --          --        0       --            Trial run R1
   R2     719bbae    global route       -0.089 ns    -0.223 ns   +0.046 ns   0         --      --            Release runs 1.1
   R2     719bbae    ECO, before        +0.069 ns    0 ns        +0.022 ns   --        0       --            Release runs 1.1
                     (sign-off)         (sign-off)
   R2     719bbae    sign-off           -0.456 ns    --          +0.047 ns   0         0       1,121,200     Release runs 1.1
                                        (recovery,                                             um2
                                        shift)
   N9-15  --         clock tree,        see record   --          --          --        --      --            Clock network 1.1
                     global route
   R3     1ce32f5    global route       -0.031 ns    -0.093 ns   +0.041 ns   0         --      --            Release runs 1.1
   R3     1ce32f5    ECO, before        +0.329 ns    0 ns        +0.051 ns   --        0       --            Release runs 1.1
                     (sign-off)         (sign-off)
   R3     e9c196b    sign-off over      +0.327 ns    --          +0.063 ns   0         0       1,118,697     Release runs 1.1
                     R3's build         (sign-off)                                             um2
   R4     9d4d0ab    sign-off           +0.327 ns    --          +0.063 ns   0         0       1,118,697     Release runs 1.1
                                        (sign-off)                                             um2
   N16-   --         clock tree,        see record   --          --          --        --      --            Clock network 1.1
   N29               global route
   R5     2e16eda    finish             0 ns         0 ns        -0.038 ns   0         0       --            Release runs 1.1
   R6     1b474ee    global route       -0.161 ns    -0.910 ns   +0.050 ns   0         --      --            Release runs 1.1
   R6     1b474ee    ECO, before        +0.199 ns    0 ns        +0.016 ns   --        0       --            Release runs 1.1
                     (sign-off)         (sign-off)
   X1     bf8d71d    ECO                0 ns         0 ns        -0.023 ns   0         0       --            Release runs 1.2
   R7     a605878    global route       --           --          --          0         --      --            Release runs 1.2
   R8     bfab495    global route       --           --          --          0         --      --            Release runs 1.2
   R9     dfe1af3    global route       -0.034 ns    -0.160 ns   +0.017 ns   0         --      --            Release runs 1.2
   R9     dfe1af3    ECO, before        +0.178 ns    --          --          --        0       --            Release runs 1.2
                     (sign-off)         (sign-off)
   R9     9de36e6    sign-off           +0.237 ns    --          +0.066 ns   0         0       1,125,900     Release runs 1.2
                                        (sign-off)                                             um2
   R10    4e64f30    sign-off, first    --           --          --          --        --      --            Release runs 1.2
                     checks (slew
                     failed, stopped)
   R11    782e3d0    ECO, after         0 ns         0 ns        +0.051 ns   --        0       --            Release runs 1.2
   R11    782e3d0    sign-off           +0.139 ns    --          +0.066 ns   0         0       1,124,450     Release runs 1.2
                                        (sign-off)                                             um2
   R12    011f3b0    global route       0 ns         0 ns        +0.046 ns   0         --      --            Release runs 1.2
   R12    011f3b0    ECO, before        +0.183 ns    --          +0.056 ns   --        0       --            Release runs 1.2
                     (sign-off)         (sign-off)               (sign-off)
   R13    572e18b    global route       0 ns         0 ns        +0.046 ns   0         --      --            Release runs 1.2
   R13    572e18b    ECO, before        -0.446 ns    --          +0.061 ns   --        0       --            Release runs 1.2
                     (sign-off)         (sign-off)               (sign-off)
   R14    8d609ac    global route       -0.013 ns    -0.016 ns   +0.018 ns   0         --      --            Release runs 1.2
   R14    8d609ac    ECO, before        +0.129 ns    --          -0.038 ns   --        0       --            Release runs 1.2
                     (sign-off)         (sign-off)               (sign-off)
   R15    0f8c1c5    ECO, after         0 ns         0 ns        +0.050 ns   --        0       --            Release runs 1.2
   R15    3f52f12    sign-off           +0.311 ns    --          +0.057 ns   0         0       1,124,358     Release runs 1.2
                                        (sign-off)                                             um2
   R16    b39a698    global route       -0.003 ns    -0.003 ns   +0.018 ns   0         --      --            Release runs 1.2
   R16    b39a698    ECO, before        +0.079 ns    --          -0.029 ns   --        0       --            Release runs 1.2
                     (sign-off)         (sign-off)               (sign-off)
   R16    b39a698    ECO, after         0 ns         0 ns        +0.051 ns   --        0       --            Release runs 1.2
   R16    b39a698    sign-off           +0.345 ns    --          +0.058 ns   0         0       1,124,445     Release runs 1.2
                                        (sign-off)                                             um2
   =====  =========  =================  ===========  ==========  ==========  ========  ======  ============  ===================

R2 and R3 are the full runs of release 1.1 (release runs record of release
1.1), each ``make signoff`` from an empty build folder. R2's sign-off row
gives its failing shift-mode recovery slack. R3's layout was built at commit
1ce32f5; its own sign-off was stopped once its views existed, and its
sign-off row comes from ``make signoff`` at commit e9c196b over the same
build folder, which redid no stage of the flow. N9 to N15 ran single stages
from R2's placed database with 3 to 5 threads, and N16 to N29 from R3's
with 4 threads. R4 is ``make signoff`` from an empty build folder at commit
9d4d0ab and reproduced R3's final database. R5 stopped before its ECO,
when sign-off's extraction failed on its trunk nets; the 0 in its DRC
column is the router's own count. R6 ran the same recipe at commit
1b474ee; its sign-off at commit c67a656 over R6's build is in its record.
X1 ran with 6 threads on release 1.1's RTL with the clock layer range in
detailed routing, and no sign-off; its ECO row is the ECO's own estimate.
R7, R8 and R9 ran in one build folder of the repaired RTL: R7 from empty,
stopped in global routing's electrical repair, R8 from placement, stopped in
its hold repair, and R9 from global routing; R9's sign-off row is ``make
signoff`` at commit 9de36e6 over that build. R10 and R11 ran the ECO again
over a copy of R9's build with the clock balance; R10's sign-off was
stopped once its slew check had failed, and R11's sign-off row is ``make
signoff`` over the tree of commit 782e3d0. R12 ran from an empty build
folder, stopped and started again while its tree stage changed; R13 redid
every stage in a folder of its own; R14 went on in R12's folder from the
clock tree stage, R15 from the ECO and R16 from global routing. The setup column of their "ECO,
before" rows is OpenROAD's worst slack on sign-off's extraction (``make
correlation``), and the hold column sign-off's own slack check before the
ECO. R15's sign-off row is ``make signoff`` at commit 3f52f12 over R15's build, and R16's ``make signoff`` at commit b39a698 over R16's build; both gave SIGNOFF PASS. P1 reports hold with ideal clocks. F1, F2, C1, C2 and C3 were made from an empty build
folder, and C3 is the only one made by one ``make signoff`` with no step by hand. C1a stopped in the clock tree stage, and C1 went on from there with
the stage's fix; its ECO stopped at once (trial run C1). C2's ECO stage
stopped three times and was started again on the same database after each
fix, and its partial sign-off judged timing, clocks and electrical rules only
(closure run C2). F3 is F2's routed database with a second ECO round. F2's layout was built from the RTL of commit 8ebac7d, and commit
a1adffa only rewrote two lines of the label table for Icarus with the same
function, which the sign-off ``rtl`` check compares against the routed
netlist.
