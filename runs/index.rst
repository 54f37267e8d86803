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
   ==============================  =========  =====================  ======  =======  ===========  =====  ==========

No run has reached routing, so there is no overflow or DRC count yet. The
depth-8 run placed an earlier RTL (before the sequencer and abort changes);
its netlist is not the one in the repository now.
