Run 16: a clean make signoff stopped for memory
===============================================

Run 16 was the first clean ``make signoff`` after the routing stages were
put one after another, from a clean checkout of 396bfc7 with an empty
build folder, at ``THREADS=8``. It built 1.0 through its final stage and
then stopped in the 1.0 ECO stage's detailed route, 46 minutes in:

.. code-block:: text

   Out of memory: Killed process 25805 (openroad.bin) total-vm:24357916kB, anon-rss:23303732kB
   make[1]: *** [Makefile:272: build/pts/11_eco.odb] Error 1

Beside that route ran the first signoff run of the release 1.4 trial, the
router's checker of the 1.4 stage over one box around all of its wires,
which took 25 GB by itself, and bench runs. The checker now works in boxes
of 20 um along the wires and takes 4.2 GB (run 17 record), and nothing
else runs beside a release run's detailed route but one signoff run.

The run's 1.0 databases through ``10_final.odb`` are byte for byte those
of run 14 (``78b4d408...``, and ``34efaa18...`` after detailed route), so
the build still repeats. Nothing of the run was kept.
