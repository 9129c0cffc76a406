====
Runs
====

Each run that decided something has a record beside this table. Slack is setup at the slow corner (ss, 1.60 V,
100 C) with 5% derates, uncertainty and ideal clocks, worst over core_clk, axi_clk, fab_clk and scan_clk unless
the record says otherwise. Area is standard-cell area without well taps.

.. table:: Runs

   ================= ==================== ========= ========= ========= ========== ======= =========== ===================
   run               stage reached        WNS (ns)  TNS (ns)  hold (ns) overflow   DRC     area (um2)  record
   ================= ==================== ========= ========= ========= ========== ======= =========== ===================
   first_synthesis   synthesis            n/a       n/a       n/a       n/a        n/a     428,108     first_synthesis
   placement_1       detailed placement   -2.15     -12.71    not read  not run    not run 542,259     placement_1
   placement_2       detailed placement   0.00      0.00      not read  65,208     not run 539,313     placement_2
   routability_1     global route (trial) -0.60     -3.18     not read  54,282     not run not read    routability_1
   cts_1             clock tree           -18.70    -2,546    0.00      not run    not run 635,000     cts_1
   routability_2     global route (trial) -2.23     -147.6    not read  56,801     not run 459,453     routability_2
   placement_3       detailed placement   -1.58     -137.9    not read  59,628     not run 458,461     placement_3
   cts_2             clock tree           -0.30     -1.82     +0.042    see text   not run 506,625     cts_2
   routability_3     global route (trial) +0.23     0.00      not read  18,745     not run 450,779     routability_3
   cts_3             clock tree           +0.027    0.00      +0.050    see text   not run 499,838     cts_3
   routability_4     global route (trial) +0.08     0.00      not read  14,549     not run 451,141     routability_4
   cts_4             clock tree           +0.048    0.00      +0.051    see text   not run 494,577     cts_4
   routability_5     global route (trial) not read  not read  not read  12,989     not run not read    routability_5
   route_1           GDS, sign-off        -2.102    -120.9    -0.308    16,076     16,981  494,577     route_1
   routability_6     global route (trial) not read  not read  not read  5,585      not run not read    routability_6
   route_2           GDS, sign-off        -2.953    -249.9    -0.298    11,983     18,136  491,534     route_2
   routability_7     global route         -2.837    not read  -0.051    9,996      not run not read    routability_7
   eco_1             ECO on route_2       -4.425    -206      +0.038    not read   not run not read    eco_1
   route_3           detailed route       -2.916    not read  -0.046    9,954      not run not read    routability_7
   form_a_1          global route         -2.470    not read  -1.019    21,088     not run not read    floorplan_revision
   form_b_1          global route         -1.375    not read  -0.106    13,031     not run not read    floorplan_revision
   form_b_2          global route         -0.852    not read  -0.074    6,785      not run not read    floorplan_revision
   form_b_3          global route         -6.483    not read  -0.239    19,372     not run not read    floorplan_revision
   form_b_4          global route         not read  not read  not read  19,591     not run not read    floorplan_revision
   form_b_5          global route         not read  not read  not read  20,786     not run not read    floorplan_revision
   form_b_6          global route         -6.641    not read  -0.368    10,808     not run not read    floorplan_revision
   form_b_7          global route         -1.497    not read  -0.098    3,582      not run not read    floorplan_revision
   form_b_8          global route         -1.333    not read  -0.149    3,663      not run not read    floorplan_revision
   form_b_9          global route         -1.678    not read  -0.068    3,378      not run not read    floorplan_revision
   form_b_10         global route         -1.232    not read  -0.055    2,969      not run not read    floorplan_revision
   form_b_11         global route         -1.426    not read  +0.006    2,673      not run not read    floorplan_revision
   form_b_12         global route         -0.629    not read  -0.036    1,651      not run not read    floorplan_revision
   antenna_1         global route         -0.629    not read  -0.036    1,651      not run not read    antenna_1
   form_b_13         global route         -1.127    not read  -0.043    1,565      not run not read    floorplan_revision
   route_4           detailed route       -0.543    not read  +0.058    1,565      not run not read    route_4
   release_1_0       GDS, sign-off        -3.056    -42.45    -0.014    1,565      1,277   535,678     release_1_0
   eco_2             ECO on release_1_0   -3.365    -31.34    -0.013    not read   not run not read    release_1_0
   rc_1              global route (trial) -2.039    not read  +0.050    3,537      not run not read    rc_1
   rc_2              global route (trial) -3.763    not read  +0.050    3,537      not run not read    rc_1
   mx_1              tree (trial)         -0.407    not read  +0.060    2,318      not run not read    mx_1
   release_1_1       GDS, sign-off        -4.622    -232.8    +0.003    2,385      1,727   535,973     release_1_1
   rebuild_1_0       global route         -0.543    not read  +0.058    1,565      not run not read    regression_1
   tree_on_1_0       global route         -0.710    not read  +0.057    2,076      not run not read    regression_1
   tree_1            global route         -0.772    not read  +0.050    2,141      not run not read    regression_1
   tree_2            global route         -0.772    not read  +0.050    2,141      not run not read    regression_1
   tree_3            global route         -0.669    not read  +0.049    1,962      not run not read    regression_1
   edge_1            global route         -0.209    not read  +0.075    2,475      not run not read    regression_1
   tree_route_1      GDS, sign-off        -3.741    -101.8    -0.013    1,962      1,492   536,487     regression_1
   release_1_2       GDS, sign-off        -0.957    -208.0    +0.028    2,475      2,239   536,466     release_1_2
   edge_2            global route         -0.097    not read  +0.050    1,873      not run not read    regression_2
   spread_1          global route         -0.267    not read  +0.045    1,925      not run not read    regression_2
   mouth_1           global route         -0.019    not read  +0.055    2,373      not run not read    regression_2
   edge_3            global route         -0.701    not read  +0.074    1,896      not run not read    regression_2
   edge_route_1      GDS, sign-off        -1.008    -132.1    -0.054    1,873      1,712   534,889     regression_2
   spread_route_1    GDS, sign-off        -1.353    -74.08    +0.030    1,925      2,106   537,888     regression_2
   release_1_3a      GDS, sign-off        -2.301    -219.3    -0.091    2,475      2,230   536,466     release_1_3
   release_1_3       GDS, sign-off        -0.956    -207.9    +0.028    2,475      2,235   536,466     release_1_3
   rip_up_1          global route         -4.080    not read  +0.057    992        not run not read    release_1_4
   eco_3             ECO on release_1_3   not read  not read  not read  not read   not run not read    release_1_4
   release_1_4       GDS, sign-off        -0.933    -125.2    +0.028    1,896      1,180   535,132     release_1_4
   ================= ==================== ========= ========= ========= ========== ======= =========== ===================

Hold was not read at placement because the clocks are still ideal there. Overflow is that of a trial global route
of the placed design (GCells, layer adjustment 0.2). The cts runs read hold at the fast corner after the tree. From
routability_2 on, placement slack is read before timing repair (which the flow makes after the tree) with the
flow's constraints and estimated wires. routability_2 gives its trial D, routability_3 its trial 10, the placement
of commit 02e8042, and routability_4 its trial 23, the placement of commit 0a72800, on which cts_4 ran.
routability_5 gives its lowest trial, 29, which was not adopted, and routability_6 its trial 38, the
placement of commit f8dbf48. routability_7 gives its trial 41 carried through the tree: its slack, hold and
overflow are those of the flow's global route after the tree, with its parasitics. eco_1 gives the sign-off
command's slack on the repaired layout, with setup TNS at ss in func mode. route_3 is the build of commit f6776ad
through its detailed route, with the slack and hold of its global route, read like routability_7. form_a_1 and
form_b_1 are the two forms of the floorplan revision, built from commit 3e63491 to the global route after the
tree and read the same way, and form_b_2 is form B again from commit be017cf with the trees of commit 3a696e9.
form_b_3 to form_b_7 are the builds after the change to the coefficient capture, read the same way: form_b_4 and
form_b_5 were a trial store arrangement whose route was stopped before its slack was read, and form_b_7 is the
build of commit a421ca9 with the global route of commit 3f6426b. form_b_8 is commit 1fa20d8 (form_b_7's floorplan
with the trees of commit 1925432) and form_b_9 commit 703bbab (the east column R0), read the same way.
form_b_10 is commit 8803952 with the channel cells spread (the spreading of commit 31f17a2 alone), form_b_11
commit 31f17a2 and form_b_12 commit ebd5b3e (the stores' top edges 0.6 um above the GCell grid), read the same way. antenna_1
is form_b_12's tree routed again with the antenna repair of commit 365789a, and form_b_13 is commit a96e91f (trunk
slots on the root's row), read like form_b_12 with that repair in its global route. cts_3 ran
on routability_3's trial 3, the placement of commit 6bf005d. cts_2's figures are those of its second pass, whose
worst setup path is a clock-gating check in the fab domain. Its global route in the flow was stopped after two
rounds of 30 extra iterations that did not converge, in which the router began to drop the clock nets' double-width
rule (GRT-0273 on 25 nets). route_1 is the first routed layout: its slack and hold are the sign-off command's on
the extracted layout, worst over every mode and corner, its overflow is that of the flow's global route after the
tree, and its DRC count is the kit's deck on the GDS. route_2 is the first layout of the frozen RTL, read the
same way. runs/signoff.csv held the figures of route_2's sign-off run, written by
``make signoff SIGNOFF_ARGS=--record`` then; it later held those of release_1_2. The record rtl_freeze states the
freeze and the state of the RTL at it. route_4 is the first detailed route of form B, from form_b_13's build
carried forward to commit 1460ed1, with the slack and hold of its global route after the repair and diodes of
that commit; a restart of the machine ended it during the router's last pass. release_1_0 is the release run of
commit 6d5a415 from an empty build folder, read like route_2 (setup TNS at ss in func mode), with the overflow of
its global route after the tree, which repeats form_b_13's. eco_2 is ``make eco`` on release_1_0, read like eco_1. release_1_1 is read like release_1_0 (setup TNS at ss in func mode), from the build whose stages are those of commit b6bdb12.
rc_1 and rc_2 time the slow corner on layer parasitics scaled toward the extraction (commits a8746a8 and 0363b73,
and rc_2 with one further change that its record gives); their slack is the flow's estimate on those values,
rc_1's after the global route's timing repair and rc_2's after the diodes, and their overflow is that of the
global route after the tree. mx_1 is form B with sample store 0 in MX, read after the tree, with the overflow of the
global route after it; its global-route stage stopped in the repair that followed. rebuild_1_0 to edge_1 are
read like rc_2, after the diodes of the global-route stage: rebuild_1_0 is commit 6d5a415 built again,
tree_on_1_0 the flow of release_1_1 on release 1.0's netlist, and tree_1 to edge_1 the attempts on release 1.1's
netlist that the record gives (tree_2's database equals tree_1's). tree_route_1 and release_1_2 are read like
release_1_0, from the builds of tree_3 (commit 787354d, route limit 1,962) and edge_1 (commit 019bd65). edge_2 to edge_3
are read like rebuild_1_0, on the placements of the patches kept with record regression_2, and edge_route_1 and
spread_route_1 like release_1_0, from the builds of edge_2 and spread_1 (route limits 1,873 and 1,925). release_1_3a
and release_1_3 are read like release_1_0, from the build of commit 831fcb6 through the route (release 1.2's
stages), with the final stages of commits 831fcb6 (every net at a marker over the stores routed again) and 91e6ca6
(the nets at cut-layer markers). rip_up_1 is read like rebuild_1_0, on edge_3's placement and tree with 30 rip-up
rounds in the global route. eco_3 is ``make eco`` tried on release_1_3's routed layout and stopped after its
router's two passes; its slack was not read after the repair. release_1_4 is read like release_1_0, from a build
of commit 8446b5a through the route (edge_3's stages up to the global route) with the final stage of commit
0fc5b6e. runs/signoff.csv now holds the figures of release_1_4.
