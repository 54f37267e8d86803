Runs
====

Each run that decided something has a record beside this table. Up to the
clock trees, slack is the flow's worst ``core_clk`` setup slack at
ss_100C_1v60 and hold slack at ff_n40C_1v95, in ns, from
``constraints/flow.sdc``, read with ideal clocks and placement wire estimates
before the tree, so hold says little there. For routed runs it is the
sign-off command's worst setup and hold slack over both modes and all three
corners, with the TNS of the worst setup group. Area is the core area. DRC
counts the markers of the kit's deck where it ran, and the router's own
violations otherwise.

.. table:: Runs

   ==============================  =========  =====================  ======  =======  ========  ========  =====  ==========
   Run (record)                    Commit     Stage reached          WNS     TNS      Hold      Overflow  DRC    Core area
                                                                                                                   (mm2)
   ==============================  =========  =====================  ======  =======  ========  ========  =====  ==========
   trial, depth 8 (placement)      93848d1    detailed placement     +2.276  0        +0.052    \-        \-     5.942
   depth 16 (placement_depth16)    a20be37    detailed placement     +1.021  0        +0.051    \-        \-     6.286
   depth 16, tops on the die grid  d67879a    detailed placement     +1.158  0        +0.051    \-        \-     6.286
   first pass at depth 8           earlier    GDS                    0 fail  0        127 ends  0         0      5.942
   (first_pass)                    scripts                                            fail      (router)
   depth 16, tops 0.8 um above     f740e8b    global route           \-      \-       \-        27 cells  \-     6.286
   the grid (first_pass)                                                                        (217)
   stack fences (first_pass)       not kept   global placement       \-      \-       \-        \-        \-     6.286
   first full pass (full_pass)     8423342    GDS, SIGNOFF FAIL      -2.708  -16.53   -0.028    0         0      6.286
   last repairs (full_pass)        3c6f430    GDS, SIGNOFF OPEN      -0.033  -0.033   +0.054    0         0      6.286
   bands, previous RTL             3b511ca    GDS, partial sign-off  +0.033  0        -0.436    0         0      6.286
   (floorplan_bands)                                                                  (shift)
   bands, repair stage on the      0c89a25    one round of the       -0.483  -15.89   -0.292    0         0      6.286
   previous RTL (eco_reroute)                 repair stage                            (shift)
   closure pass (closure)          952d0e8,   GDS; repair stage      -0.953  -40.59   -0.069    0         0      6.286
                                   a16926f    aborted                                 (shift)
   layout A, east logic free       7cc93a5,   GDS, repair stage,     -0.405  -11.45   +0.052    0         0      6.286
   (closure_second)                b2ab8a2    SIGNOFF FAIL (recov.)
   layout B, reset trees,          d5b558e,   GDS, repair stage,     +0.112  0        -0.002    0         0      6.286
   release 1.0 (closure_second,    841575e    SIGNOFF FAIL                            (shift)
   release_1_0)
   layout B, last repair round,    6e5fc51,   GDS, repair stage,     +0.115  0        +0.051    0         0      6.286
   release 1.1 (closure_third,     9e2354c    SIGNOFF PASS
   release_1_1)
   one make signoff from an        64b446e    GDS, repair stage,     +0.115  0        +0.051    0         0      6.286
   empty build folder, release                SIGNOFF PASS
   1.2 (release_1_2)
   trees by levels, one make       a8a6067    GDS, repair stage,     +0.099  0        +0.051    0         0      6.286
   signoff (trees_by_levels,                  SIGNOFF FAIL (clock
   levels_signoff)                            pin slew at tt)
   repaired RTL, trees by levels   e91fe10    GDS, repair stage,     \-      \-       \-        0         \-     6.286
   (release_1_3)                              SIGNOFF FAIL
                                              (electrical), stopped
   the same, repair stage mended,  cf16792    GDS, repair stage,     +0.124  0        +0.070    0         0      6.286
   release 1.3 (release_1_3)                  SIGNOFF PASS
   event numbers kept across a     2e41e67    GDS, repair stage,     +0.111  0        +0.054    0         0      6.286
   core reset, one make signoff               SIGNOFF PASS, own
   from an empty build folder,                check eco-lengths
   release 1.4 (release_1_4)                  FAIL
   event numbers kept through      bca2e47    GDS, repair stage,     +0.125  0        +0.053    0         0      6.286
   resets that do not overlap,                SIGNOFF PASS, every
   one make signoff, release 1.5              own check passed
   (release_1_5)
   ==============================  =========  =====================  ======  =======  ========  ========  =====  ==========

The first three rows are placements only. The depth-8 pass ran in a flow
variant of its own with earlier back-end scripts and an earlier RTL, and its
hold figures rest on clock parasitics that were partly unread. The fence run
stopped in the global placer (GPL-0305) and the fences were taken out. The
first full pass is the first run on the frozen RTL to reach GDS and a full
sign-off run. Its setup miss is a scan-input path that the func SDC now
bounds apart, and its hold miss two endpoints at tt and ff. The last row is
``make eco`` on that routed database, signed off again in full; its one
setup miss is a gearbox path at func ss, and with the slew and capacitance
misses it stands open in ``signoff/pending``.

The banded runs hold every register group to its band. The first of them
ran on the RTL before the ``ce_n`` fix and was judged by ``signoff run
--only`` on slack, electrical, clocks, antenna and routing, before and after
one round of the repair stage; its setup miss after that round came from
clock balancing with budgets since raised. The closure pass's repair stage
aborted in the detailed router, so its figures are those of the routed
database before the last repairs. Layouts A and B of the second closure
pass completed the repair stage, and layout B is release 1.0. Their TNS is
the command's total over the failing endpoints of the worst group (recovery
in A). The third closure pass rebuilt layout B up to GDS (the same netlist,
placed database and routed SDC, byte for byte) and
changed only the repair stage; its run is release 1.1, the first to end
SIGNOFF PASS. The last row is ``make signoff`` run once from an empty build
folder, which rebuilt release 1.1's layout from the committed files; it is
release 1.2 and the run of record. The row after it is the layout with the
core and stack trees built by levels, which met every clock target of the
project's own report and failed the command's clock-pin slew at tt; its
trees are the flow variant ``levels``. The last two rows are the repaired RTL
with the trees by levels as the default: its first ``make signoff`` failed
the electrical check and was stopped, and ``make signoff`` run again in the
same build folder from the repair stage, which three fixes had changed,
ended SIGNOFF PASS; that is release 1.3. The last row is the RTL that keeps
the event numbers across a core reset, built by one ``make signoff`` from
a clean checkout with an empty build folder. Its command run ended SIGNOFF
PASS and one own check failed on a net that the repair stage left at over
twice its length; it is release 1.4.
