..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

==================
arequipa-agc runs
==================

Each run that decided something is listed below, with the commit of its
RTL and flow files and the stage it reached. WNS and TNS are setup slack
on core_clk at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
28 ps uncertainty. Figures before clock tree synthesis use ideal clocks and
placement parasitics, and the macro paths rest on typical-only SRAM views,
so they are estimates. A dash means that the stage did not produce the
figure.

======  =========================  =========  ========  =========  =========  ========  ======  ===============  =========================
Run     Commits (RTL, flow)        Stage      WNS (ps)  TNS (ns)   Hold (ps)  Overflow  DRC     Cell area (um2)  Record
======  =========================  =========  ========  =========  =========  ========  ======  ===============  =========================
R001    fd96794, 82e78e5           synthesis  -         -          -          -         -       9,265            first synthesis, cell
                                                                                                                 count over the threshold
R002    fd96794, 82e78e5           placement  -53.5     -2.74      7.7        -         -       10,752           trial placement
R003    f6149e5, f6149e5           placement  -4.0      -0.008     9.8        -         -       9,823            trial placement after the
                                                                                                                 RTL changes (CI run)
R004    d4d7d59, d4d7d59           placement  -4.3      -0.008     10.9       -         -       9,846            packed register arrays
                                                                                                                 and one arithmetic
                                                                                                                 package (CI run)
R005    f2957d2, bd60d9d           placement  +13.7     0.0        6.8        -         -       10,319           write buffer in input
                                                                                                                 staging (C5)
R006    f099cc1, ec61a91           placement  -59.4     -0.91      5.0        -         -       not measured     three taps, 24 channels:
                                                                                                                 gain slice paths
R007    1bff9c5, ec61a91           placement  -88.1     -1.99      5.1        -         -       not measured     registered rail select:
                                                                                                                 gain product sum
R008    1fc1a98, ec61a91           placement  +16.2     0.0        7.7        -         -       9,823            compressors in the gain
                                                                                                                 stage
R009    1fc1a98, 65c00e5           clock      -107.8    -6.21      -          -         -       not measured     hand trunk: gated and
                                   tree                                                                          ungated branches apart
R010    1fc1a98, trial             clock      -54.5     not        -          -         -       not measured     no trunk: less skew
                                   tree                 measured                                                 between branches
R011    1fc1a98, 5f0dcad           GDS        -102.5    -15.98     -86.3      0         588     11,213           first full pass, repair
                                                                                                                 after global route
                                                                                                                 skipped
R012    f2957d2, trial             GDS        -42.1     -0.362     -0.8       0         630     not measured     four-tap trial netlist:
                                                                                                                 tree, routing and a
                                                                                                                 whole sign-off run
R013    1fc1a98, trial             clock      -7.6      -0.017     -76.2      -         -       not measured     -balance_levels
                                   tree
R014    1fc1a98, trial             clock      -20.9     -0.329     +3.4       -         -       not measured     hold buffers HB1xp67
                                   tree                                                                          to HB4xp67 free
R015    1fc1a98, trial             clock      -20.9     -0.329     +3.4       -         -       not measured     R014 without
                                   tree                                                                          -balance_levels
R016    1fc1a98, trial             clock      -18.8     -0.192     +11.6      -         -       not measured     repair_design and 20 ps
                                   tree                                                                          setup margin
R017    1fc1a98, c11d13e           clock      -19.1     -0.253     +16.6      -         -       not measured     clock-gate clusters
                                   tree                                                                          of 4 within 20 um
R018    1fc1a98, f00f9ff           GDS        -13.2     -0.09      -98.7      0         0       11,188           make signoff from a
                                                                                                                 clean clone: tree of
                                                                                                                 R017, grid with M6 and
                                                                                                                 M7 straps
R019    1fc1a98, f0cc95b           GDS        -12.1     -0.033     met        -         43,708  not measured     timing ECO on R018:
                                                                                                                 clock pins and shift
                                                                                                                 hold met, routing worse
R020    1fc1a98, ec17bba           GDS        -14.3     -0.059     +7.4       -         43,759  11,191           routed ECO on R018:
                                                                                                                 grid, clock pins and
                                                                                                                 shift hold met, patch
                                                                                                                 wires lost
R021    1fc1a98, 1407a42           GDS        +7.9      0.0        -6.8       0         0       11,190           make signoff: fixes in
                                                                                                                 the route stage, SLVT
                                                                                                                 swaps after it
R022    1fc1a98, a43eb3c           GDS        +8.0      0.0        +5.3       0         0       11,190           make signoff: hold
                                                                                                                 stage on the routed
                                                                                                                 database
E001    3f24e05, 95beff4           ECO edit   -107.8    -          -172.5     -         -       11,217           revision B on R011's
                                                                                                                 database: 256 cells,
                                                                                                                 route killed for memory
E002    44de6de, 17c0cca           ECO edit   -107.8    -          -172.5     -         -       11,225           revision B on R011's
                                                                                                                 database: 214 cells,
                                                                                                                 not routed
E003    44de6de, 1407a42           GDS        +18.5     -          -108.4     -         -       not measured     revision B on R021's
                                                                                                                 database: 181 cells,
                                                                                                                 routed clean
E004    44de6de, ecabbb8           GDS        -         -          -          -         -       not measured     revision B on R022's
                                                                                                                 database: bench read the
                                                                                                                 base's cases, 6 slew pins
E005    44de6de, 361bf8e           GDS        +8.2      0.0        +5.2       -         0       11,202           revision B on R022's
                                                                                                                 database: 183 cells,
                                                                                                                 signed off
E006    44de6de, 3875545           ECO edit   -         -          -          -         -       not measured     revision C on E005's
                                                                                                                 database: 162 cells,
                                                                                                                 route not ended
E007    2b1b5f4, 2b1b5f4           GDS        +18.5     -          -108.4     -         428     not measured     revision C with the new
                                                                                                                 floor test: 152 cells,
                                                                                                                 route retried in one
                                                                                                                 session left violations
E008    2b1b5f4, 818ad2f           GDS        +8.0      0.0        +5.4       -         0       11,213           revision C routed in two
                                                                                                                 sessions, 19 threshold
                                                                                                                 swaps, signed off
R023A   1fc1a98, 808d509           GDS        +8.0      0.0        +5.3       -         0       11,190           make signoff from a
                                                                                                                 clean clone: A rebuilt,
                                                                                                                 equal to R022
R023B   1fc1a98, 808d509           GDS        +8.2      0.0        +5.2       -         0       11,202           B in the same run, equal
                                                                                                                 to E005
R023C   1fc1a98, 808d509,          GDS        +8.0      0.0        +5.4       -         0       11,213           revision C in the same
        677228e                                                                                                  build folder: edit at
                                                                                                                 808d509 (152 cells);
                                                                                                                 route killed (memory),
                                                                                                                 then finished by make
                                                                                                                 signoff at 677228e (two
                                                                                                                 attempts, 19 swaps),
                                                                                                                 equal to E008
R024A   1fc1a98, 677228e           GDS        +8.0      0.0        +5.3       -         0       11,190           make signoff from a
                                                                                                                 clean clone at 677228e
                                                                                                                 beside R023C, sharing
                                                                                                                 its locks: A equal to
                                                                                                                 R023A
R024B   1fc1a98, 677228e           GDS        +8.2      0.0        +5.2       -         0       11,202           B in the same run, equal
                                                                                                                 to R023B
R024C   1fc1a98, 677228e           ECO edit   -         -          -          -         -       not measured     C in the same run: 152
                                                                                                                 cells; route in its
                                                                                                                 second attempt when
                                                                                                                 recorded
R025A   1fc1a98, a1efa4d           GDS        +8.0      0.0        +5.3       -         0       11,190           make signoff from a new
                                                                                                                 clean clone at a1efa4d:
                                                                                                                 A equal to R024A
R026A   1fc1a98, d032cf2           GDS        +8.0      0.0        +5.3       -         0       11,190           make signoff from a new
                                                                                                                 clean clone at d032cf2,
                                                                                                                 lock check included: A
                                                                                                                 equal to R025A
R029    553fe45, 553fe45,          hold       -5.1      -0.009     -          0         -       not measured     core reset mend: route
        b9316fb                                                                                                  clean, 118 SLVT swaps;
                                                                                                                 hold stage stopped three
                                                                                                                 times on SE pins without
                                                                                                                 access (release_1_0_2.rst)
R030A   553fe45, 9c7ac75           hold       +5.1      0.0        +4.3       0         -       not measured     mend with the handshake
                                                                                                                 registers in the chains:
                                                                                                                 13 SLVT swaps; hold
                                                                                                                 stage in its third
                                                                                                                 attempt when recorded
R031A   553fe45, 0a6d259,          GDS        +5.1      0.0        +5.1       -         0       11,204           make signoff --release
        8564c05, 2cbc5cf                                                                                         from a clean clone: clock
                                                                                                                 tree's rule off before
                                                                                                                 the hold route; record of
                                                                                                                 excepted endpoints
                                                                                                                 renewed (364), then
                                                                                                                 SIGNOFF PASS
R031B   553fe45, 4f7fcae           GDS        +5.1      0.0        +5.1       -         0       11,216           B in the same run, 182
                                                                                                                 cells: SIGNOFF PASS
R031C   553fe45, 4f7fcae           ECO edit   -         -          -          -         -       not measured     C in the same run: route
                                                                                                                 in its first attempt when
                                                                                                                 the session ended; build
                                                                                                                 folder lost with the
                                                                                                                 machine
S001    1fc1a98, trial             clock      -         -          -27.2      -         -       not measured     27 spare groups (4
                                   tree                                                                          threads): port-register
                                                                                                                 skew at SS failed with
                                                                                                                 spare flip-flops as
                                                                                                                 tree sinks
S002    1fc1a98, trial             clock      -12.0     -0.20      -7.5       -         -       not measured     spare flip-flops joined
                                   tree                                                                          to free-running leaves
                                                                                                                 after the tree: clock
                                                                                                                 check passed
D001    1fc1a98, trial             ECO edit   -2153.3   -          +114.1     -         -       not measured     revision D in metal
                                                                                                                 only on S002's database:
                                                                                                                 233 spare gates, every
                                                                                                                 edited endpoint misses
                                                                                                                 setup
D002    1fc1a98, trial             ECO edit   -         -          -          -         -       not measured     D in its smaller form on
                                                                                                                 R026's placed A without
                                                                                                                 spares, to count it: 100
                                                                                                                 copied cells, 135 spare
                                                                                                                 gates
S003    1fc1a98, trial             clock      +7.8      0.0        -57.5      -         -       not measured     second mix, 27 groups of
                                   tree                                                                          30 cells (4 threads):
                                                                                                                 clock check passed, hold
                                                                                                                 repair stopped behind an
                                                                                                                 east-end leaf
D003    1fc1a98, trial             ECO edit   -207.1    -          +31.4      -         -       not measured     D on S003's database: 151
                                                                                                                 spares, every gate within
                                                                                                                 50 um, 22 endpoints
                                                                                                                 proved; hold padding at
                                                                                                                 the record's D pins broke
                                                                                                                 its setup
D004    1fc1a98, trial             ECO edit   -114.3    -          +25.5      -         -       not measured     D003 with hold padding on
                                                                                                                 the short path and the
                                                                                                                 flow's clock wire: record
                                                                                                                 met, OVERLOAD read misses
                                                                                                                 setup
D005    1fc1a98, trial             ECO edit   -142.4    -          +21.9      -         -       not measured     D004 with shields on
                                                                                                                 critical start nets and a
                                                                                                                 one-stage read term: other
                                                                                                                 endpoints kept, read
                                                                                                                 term worse
S004    1fc1a98, trial             clock      +7.8      0.0        -57.5      -         -       not measured     S003 repeated to the
                                   tree                                                                          figure; the stall read
                                                                                                                 to a branch buffer 70
                                                                                                                 um from its leaves
S005    1fc1a98, trial             clock      -4.5      -          -67.9      -         -       not measured     branch buffers that
                                   tree                                                                          drive only buffers moved
                                                                                                                 (24): hold repair still
                                                                                                                 stalled
S006    1fc1a98, trial             clock      -74.8     -4.95      -87.2      -         -       not measured     broader branch move,
                                   tree                                                                          figures before the hold
                                                                                                                 repair, in which it was
                                                                                                                 stopped by hand
S007    1fc1a98, trial             clock      -2.1      -0.002     +8.4       -         -       not measured     S006 with a hold
                                   tree                                                                          fallback that found
                                                                                                                 nothing to mend
S008    1fc1a98, 5c586dd           clock      -2.1      -0.002     +8.4       -         -       not measured     branch move of the
                                   tree                                                                          hook, no fallback: S007
                                                                                                                 repeated; clock check
                                                                                                                 passed, max insertion
                                                                                                                 581.7 ps at SS
D007    1fc1a98, 31145b2           ECO edit   -122.7    -          +21.9      -         -       not measured     D on S008's database:
                                                                                                                 3 shields, other
                                                                                                                 endpoints kept; OVERLOAD
                                                                                                                 read misses behind A's
                                                                                                                 response path
S010    1fc1a98, 952cb04           global     -11.5     -0.042     +1.8       0         -       not measured     8 threads, branch move
                                   route                                                                         and 100 ps reserve on
                                                                                                                 the response registers
                                                                                                                 (+157 to +189 ps there)
D008    1fc1a98, 952cb04           ECO edit   -13.9     -          +22.6      -         -       not measured     D on S010's global-routed
                                                                                                                 database without the
                                                                                                                 reserve: 148 spares,
                                                                                                                 OVERLOAD read 0.6 to
                                                                                                                 13.9 ps short
D009    1fc1a98, trial             ECO edit   -         -          -          -         -       not measured     read terms first: its
                                                                                                                 test found no gate;
                                                                                                                 stopped, not kept
======  =========================  =========  ========  =========  =========  ========  ======  ===============  =========================

The record of R001 to R004 is trial_placement.rst, that of R005 is
write_buffer.rst, that of R006 to R008 is three_taps.rst, that of R009 and
R010 is clock_tree.rst, that of R011 is first_pass.rst, that of R012 is
clock_tree_route.rst and that of R013 to R022 is second_pass.rst. R012 ran
on the four-tap netlist of R005 to develop the stages after placement, and
its figures are those of its whole sign-off run (setup at SS in func, hold
at FF in func, DRC markers of M6.W.2 and V7.M7.EN.1). R013 to R017 end after
the repair of the clock tree stage. The figures of R018 are those of its
whole sign-off run: its hold figure is the shift mode's at SS (core_rst_n
into the reset synchronizer), while hold in func passed at every corner,
and its DRC count is that of rules beyond a stock block's. R019 is R018
with the timing ECO stage: hold passed at every corner in both modes, and
its DRC count is that of rules beyond a stock block's in 164 of the die's
819 windows. R020 is R018 with the ECO stage that routes only the nets
that it changes, counted the same way. The figures of R021 and R022 are those
of their whole sign-off runs, and their hold figures are at FF in func and
shift. R010 is a trial
of the tree settings that was not committed to the flow, and R011 skipped
the repair after global routing. E001 is the first run of the ECO script
and E002 the run with the reworked patch of revision B (eco_trial.rst),
and E003 that patch on the database of R021, whose slack figures are
the script's own at the end of its edit, on global-route estimates. E004
and E005 are revision B on the database of R022; E004's sign-off run was
stopped after its first checks, so it gives no figure here, and E005's
figures are those of its whole sign-off run (hold at FF). E006 is revision
C on the database of E005, whose routes stopped (DRT-1231, then out of
memory). E007 is C with its new floor test, whose slack figures are the
script's own after the edit and whose DRC figure is the router's count of
violations left. E008 routed E007's edit again and its figures are those
of its whole sign-off run (hold at FF). R023A to R023C are the three
revisions of run R023, one make signoff from a clean clone at 808d509
(release_1_0_1.rst). R023A and R023B give the figures of their sign-off
runs (hold at FF). R023C's edit was made at 808d509; its route ran out
of memory there, and make signoff at 677228e in the same build folder
took A's and B's saved stages and judges and built, judged and handed
off C (release_1_0_1.rst, section 8). R024 is make signoff at 677228e on
a new clean clone, whose first session did not reach its end (section 9
of the same record); R024A and R024B give the figures of their sign-off
runs (hold at FF). R025 is the same command on a new clean clone at
a1efa4d (section 10 of the same record), and R025A gives the figures of
its sign-off run (hold at FF). R026 is the same command on a new clean
clone at d032cf2 (section 11), and R026A gives its sign-off figures. R029 and R030 build the core reset mend (release_1_0_2.rst); their figures are those of the threshold-swap stage's own extraction on the routed database, before the hold stage, since sign-off had not judged either. R031A and R031B give the figures of their sign-off runs (hold at FF), as taken down while R031 ran; its build folder, reports and views were lost when the machine was replaced (release_1_0_2.rst, section 8). S001 and S002 are trials of the spare-cell groups of
the specification, section 6.9 (spare_cells.rst), run with SPARE_CELLS=1
at 4 threads up to the clock tree, so their placement and tree differ
from the 8-thread runs in more than the groups; their figures are the
flow's after its repair at the clock tree, and S001's hold figure is the
repair's last. D001 is revision D's metal-only edit on S002's database
(spare_cells.rst, section 5), whose figures are the script's own on the
edited endpoints with placement parasitics. D002 counts D's smaller form
on a database without spares, S003 is the flow with the second mix of
groups to the clock tree, and D003 to D005 are D on S003's database
(spare_cells.rst, sections 6 to 8). S004 to S008 try moves of the
tree's branch buffers after the tree (spare_cells.rst, section 9); S006's
figures are from before its hold repair. D007 is D on S008's database
(section 10). S010 and D008 try the reserve on the response registers
(section 11); S010's figures are the global route's report.
Both use placement parasitics and no derates, so their slack figures are
estimates. The WNS, TNS and hold of R011 are the
sign-off figures (setup at SS, hold at FF, extracted parasitics), and its
DRC count is the deck's. The TNS of R002 adds the core_clk endpoints and
the fab_rst_n crossing path, which misses its bound by 1,097 ps for a
reason given in the record.
