Runs
====

Each run that decided something has a record beside this table. Slack is the
worst setup or hold slack of ``core_clk`` at ss_100C_1v60 (hold at
ff_n40C_1v95), in ns, from ``constraints/flow.sdc``. Before the clock tree it
is read with ideal clocks and placement wire estimates, so hold says little
there. Area is the core area.

.. table:: Runs

   ==============================  =========  =====================  ======  =======  ===========  =====  ==========
   Run (record)                    Commit     Stage reached          WNS     TNS      Hold (ff)    Over-  Core area
                                                                                                   flow   (mm2)
   ==============================  =========  =====================  ======  =======  ===========  =====  ==========
   trial, depth 8 (placement)      93848d1    detailed placement     +2.276  0        +0.052       \-     5.942
   depth 16 (placement_depth16)    a20be37    detailed placement     +1.021  0        +0.051       \-     6.286
   depth 16, tops on the die grid  d67879a    detailed placement     +1.158  0        +0.051       \-     6.286
   first pass at depth 8           earlier    GDS, router DRC 0      0 fail  0        -6.95 TNS,   0      5.942
                                   scripts                                             127 ends
   ==============================  =========  =====================  ======  =======  ===========  =====  ==========

The last row is the CI flow on a clean clone of commit d67879a (empty
``build/`` and home directory), which ended ``2 passed, 0 failed`` in 28
minutes. Its figures are in the depth-16 record. The first-pass row ran in a flow variant of its own on the depth-8
placement with earlier back-end scripts; its hold figures rest on clock
parasitics that were partly unread (First pass after placement). The
depth-16 placements were not routed: the first overflowed at the SRAM tops
(103 to 430), and the one with the tops on the router's grid still had 26
overflows at the top edges of the port 4 and 5 SRAMs after pin access. The depth-8 run placed an
earlier RTL (before the sequencer and abort changes); its netlist is not
the one in the repository now.
