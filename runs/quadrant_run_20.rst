===================================================
Quadrant Run 20: Macro Rail Landings Redrawn
===================================================

1. Change
=========

Run 20 is run 19's flow with the macro rails' VIA45 landing redrawn
72 nm tall in the power stage (``quadrant_run_19.rst`` section 8). It was
built by ``make gds-quadrant views-quadrant`` from the power stage on,
at the make file's thread counts. The power stage redrew one via
definition at 3,344 places.

2. Global and detailed route
============================

The global route repeats run 19's figures (-134.4 ps setup, -9.2 ps
hold after repair). The detailed route took 1 h 11 min at eleven
threads and peaked at 20.3 GB. Its passes read:

::

    pass      0      1      2     3     4     5     6     7    8    9
          36707  14677  14630  3672  2010  1410  1125  1000  645  526
    pass     10     11     12    13    14    15    16
            159     67     47    35    14    14     0

Run 19 ended at 12 after twenty passes, all in one spot of the west
column (x 18.5 to 21.7 um, y 72.2 to 76.2 um). Run 20 has none after
seventeen passes, and its first passes are within 1% of run 19's. Why
the spot cleared, whether through the landings or through the router's
own variation, was not examined.

3. Open
=======

- The ECO, finish, GDS, views and sign-off of run 20 had not ended when
  this record was written.
