Fourth rebuild: make signoff from a fresh clone
===============================================

``make signoff`` was started as one command at 09:14 UTC in a fresh clone
of commit efbaa40 with an empty ``build/`` (a link to an empty folder), on
the machine that replaced the third rebuild's. It runs the final scripts
of the third rebuild from the start: free ECO names, the ECO's clock split,
useful skew in both partitions, the shortened delay chains of the top's
gated branches, the stitched flat timing and the grid's own drop check,
with five ECO rounds on the front end and two on the bank.

One change reached the clone while it ran (``git pull``), before the stage
that reads it:

=========  =====  ===========================================  ==========================================
Commit     UTC    Change                                       First stage that read it
=========  =====  ===========================================  ==========================================
901dcfe    09:43  Bank ECO: hold repaired from the BIST        Bank's first ECO round
                  collar select, which the shift mode times
=========  =====  ===========================================  ==========================================
