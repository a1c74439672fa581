.. ----------------------------------------------------------------------------
.. README.rst : table of HTP flow runs
.. ----------------------------------------------------------------------------

========
HTP runs
========

Every run that decided something is listed below with a record of its own,
failed ones too. Slacks are at the slow corner (setup) and the fast corner
(hold), with 5% derates and the specification's uncertainty, after the
flow's timing repair: with placement parasitics and ideal clocks up to run
r09, with the tree and global-route parasitics in runs r10 to r12, r20, r21,
r23 and r33, and extracted by sign-off in runs r14, r18, r22, r25, r26, r28,
r30, r32, r34, r35, r38, r39, r43 to r46 and t45. Overflow
is the global route of the placed design. Area is the placed standard-cell
area, buffers and repair included. The DRC column gives the router's violations.

=====  =======  ===================  ========  ========  =========  ========  =======  ==========
Run    Commit   Stage reached        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)
=====  =======  ===================  ========  ========  =========  ========  =======  ==========
r01    5dc5732  synthesis, size 8    none      none      none       none      none     804,075
r02    5dc5732  synthesis, 4 to 7    none      none      none       none      none     659,616
r03    b40a7c8  placement            -1.13     -67.5     -0.46      29,646    none     792,884
r04    79dbb41  placement            -0.036    -0.036    +0.016     35,119    none     805,438
r05    8078954  placement            -0.006    -0.009    +0.005     not run   none     804,124
r06    47c91fa  placement            -0.046    -0.120    +0.007     17,582    none     805,173
r07    47c91fa  global route of r06  none      none      none       11,680    none     805,173
r08    e2449ca  placement, passage   -0.027    -0.064    +0.013     11,014    none     804,837
r09    9e171fe  placement            -0.052    -0.158    +0.003     0         none     802,273
r10    9e171fe  global route, tree   +0.059    none      +0.050     stopped   none     not read
r11    9db20b9  global route, scan   +0.051    none      +0.050     2,014     none     not read
r12    7b8d4dd  detailed route, 2/3  +0.066    0.000     +0.050     0         18,900   not read
r13    42982be  detailed route, 3    none      none      none       0         18,633   not read
r14    6e1dffb  GDS and sign-off     -3.059    -243.2    -0.020     0         16,158   not read
r15    fd87a51  detailed route, 3    +0.065    0.000     +0.050     0         17,924   887,604
r16    fd87a51  detailed route, 2    -0.026    -0.026    +0.050     0         5,961    887,554
r17    fd87a51  detailed route, 2    +0.069    0.000     +0.037     0         6,338    887,601
r18    fd87a51  GDS and sign-off     -2.396    -144.5    -0.019     0         15,821   887,604
r19    73ad9ec  detailed route, 5    -2.144    not read  -0.342     0         0        860,393
r20    73ad9ec  global route, stop   none      none      -0.035     0         none     not read
r21    bf67472  global route         +0.003    0.000     +0.050     0         none     not read
r22    f8677e3  GDS and sign-off     -0.480    not read  -0.043     0         0        862,693
r23    45cad16  global route, stop   none      none      +0.050     failed    none     not read
r25    a67cba0  ECO, sign-off, stop  -0.380    -0.917    met        0         9,824    not read
r26    aad85a3  GDS and sign-off     -0.380    -0.917    +0.066     0         0        864,914
r27    0917573  ECO round 1, stop    -0.264    -3.38     -0.062     0         0        not read
r28    bf4c41b  GDS and sign-off     +0.029    0.000     +0.111     0         0        878,580
r29    39dfe92  ECO round 2, stop    not read  not read  not read   0         0        not read
r30    37b4287  patch and sign-off   +0.029    0.000     +0.111     0         0        878,603
r31    37b4287  ECO round 1, trial   -0.213    not read  -0.114     0         0        not read
r32    0e4af11  clean make signoff   +0.029    0.000     +0.111     0         0        878,603
r33    9eff9c0  global route, trees  +0.063    0.000     +0.050     0         none     not read
r34    9eff9c0  clean make signoff   +0.091    0.000     +0.074     0         0        874,002
r35    ae4d19b  patch and sign-off   +0.091    0.000     +0.074     0         0        874,026
r36    931b4f9  global route, trees  not read  not read  not read   0         none     not read
r37    44960d3  patch and sign-off   -0.958    not read  -0.575     0         0        not read
r38    d3fcc05  clean make signoff   +0.032    0.000     -0.303     0         0        879,443
r39    86d4516  clean make signoff   +0.042    0.000     +0.053     0         0        879,721
r40    1b0a6f6  detailed route       not read  not read  not read   0         0        not read
r41    a63da22  global route (stop)  not read  not read  not read   not run   none     not read
r42    45e6048  ECO round 1 (stop)   -1.662    not read  -0.030     0         0        not read
r43    64b328d  clean make signoff   -0.490    -3.258    +0.036     0         0        849,945
r44    8844b06  patch and sign-off   +0.247    0.000     +0.033     0         0        850,046
t45    09c31ba  patch, on r44's ECO  +0.270    0.000     +0.053     0         0        not read
r45    09c31ba  clean make signoff   +0.270    0.000     +0.053     0         0        850,460
r46    311206e  flow and sign-off    +0.115    0.000     +0.067     0         0        850,121
=====  =======  ===================  ========  ========  =========  ========  =======  ==========

Runs r01 and r02 give synthesized areas with buffers aside (r02 at size 4).
Run r03's slacks were read under the flow's constraints of that time, whose
crossing exceptions had widened to whole clocks (record r03). Run r08 tried
a floorplan change that was not adopted (record r08). Runs r15 to r17 give
global route's slacks and the router's count after their last pass, and
runs r14 and r18 the count of sign-off's routing check. Runs r16 and r17
ran with hook settings outside their commit, described in their record.
Run r19's slacks come from the flow's own extraction of its routed
database (record r19), and r19's area is that of global route. Run r22's
area is its final report's design area less the macros. Run r20 was
stopped in global route's hold repair, and run r21 was lost in detailed
routing with the machine. Run r23 stopped when global route's incremental
pass after repair ended with congestion. Run r24, a clean-checkout ``make
signoff`` of commit a67cba0, was stopped in global route once its
databases up to the tree had matched run r22's byte for byte, and run r25
took run r22's routed database through the ECO stage at commit a67cba0;
its sign-off was stopped once the routing check had found the router's
patches dropped from the filled database (record r25). Run r26 filled run
r25's ECO database again as commit aad85a3 does and ran the rest of ``make
signoff`` (record r26). Run r27 took run r22's routed database through
the first round of commit 0917573's ECO stage, whose repair times new nets
on placement estimates, and was stopped after that round; its slacks are
the stage's own extraction, hold at either corner (record r27). A
clean-checkout ``make signoff`` of commit f0c5af9 gave run r22's stage
checksums through global route and the router's first-pass count of
17,902, and was then stopped for the tie-net names that commit bf4c41b
corrects. Run r28 took run r22's routed database through both rounds of
commit bf4c41b's ECO stage and ran the rest of ``make signoff`` step by
step, with the release run beside sign-off (record r28). Run r29 is a
clean-checkout ``make signoff`` of commit 39dfe92, stopped after its
second ECO round; its databases equal runs r22's and r28's byte for byte,
and the current patch step and finish run in its folder gave run r30's
final database (record r30, section 6). Run r30 took run
r28's second-round database through the metal-only patch step of commit
37b4287 and ran the rest of ``make signoff`` step by step, then the release
run (record r30). Run r31 tried an ECO round that routes only its changed
nets, on run r22's routed database, from a scratch copy of the stage; its
slacks are the round's own extraction (record r31). Run r32 is one
clean-checkout ``make signoff`` of commit 0e4af11 with the recording run,
then the release run, which passed (record r32). runs/signoff.csv holds
the main figures of run r35, written by ``signoff run --record``. Run
r33 judged the macro gap and four designed clock trees at global route on
working copies of commit 9eff9c0's flow; its row gives the adopted tree's
repair readings (record r33). Run r34 is one clean-checkout ``make
signoff`` of commit 9eff9c0, whose recording run failed on the changed
views and on one pin 0.1 fF over its capacitance limit, and run r35 took
run r34's second-round ECO database through the patch step of commit
ae4d19b, with its 3% capacitance margin, and the rest of ``make signoff``
in the same folder, then the release run (record r34).

Run r36 gives the clock structures tried at global route on working
copies of the flow, and a rebuild of release 1.1 that matched run r34 up
to detailed routing and was stopped in its first ECO round (record r36).
Run r37 is the clean-checkout ``make signoff`` of commit 931b4f9, whose
second ECO round and patch step were run again with commits 83ac0a4 and
44960d3. Its row gives the patch step's own extraction under the flow's
constraints, which leave ``scan_en`` free (record r37).
Runs r38 and r39 are clean-checkout ``make signoff`` runs of commits d3fcc05
and 86d4516. Run r38's hold is sign-off's miss on the buffered
``lattice_write_data[30]`` net, which commit 86d4516's patch step repairs
(record r38). Run r39 is release 1.2's closing run (record r39).
Run r40 is the first clean-checkout ``make signoff`` of the tree balanced
by structure, which stopped in the route stage's antenna repair after its
detailed route had reached 0 violations. Run r41 was stopped in its global
route once the ECO-round trials had found open kept wires. Trials t40 on
run r39's placement are given in record r40. Run r42's row gives the first
ECO round's own reading of the routed block before its repair, under the
flow's constraints, where it stopped with GRT-0703 (record r40).
Run r43 is the first clean-checkout ``make signoff`` of the tree balanced
by structure to reach sign-off, with the ECO rounds' setup repair run
without buffer removal; sign-off failed it on setup at slow (record r43).
Run r44 remade the patch step of commit 8844b06, with its setup rounds, and
everything after it in run r43's build folder, and was release 1.3's
first cut (record r43).
Trial t45 ran the patch step of commit 09c31ba, which balances ``clk`` on
the kept routes, on a copy of run r44's build up to its ECO rounds; its
slacks are sign-off's on the trial's final database, from a partial
sign-off run (timing, clocks, electrical and power). Run r45 is the
clean-checkout ``make signoff`` of commit 09c31ba and release 1.3's closing
run (record r45). Run r46 is the first layout of commit c03cc2f's RTL: a
clean-checkout ``make finish`` whose patch step stopped on EST-0104 and was
remade at commit 311206e in the same build, then the views and a recording
``make signoff`` there; it is release 1.4's closing run (record r46).
