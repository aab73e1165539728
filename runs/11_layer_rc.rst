Runs 11a to 11c: layer RC fitted on absolute error, and the stage margins
=========================================================================

The first fit of the layer RC set (run 09) weighed each net by its relative
error. It met the specification's 30 ps bar on a route of run 08, but repair
at global route with it left the bank 1 tag write and enable paths 22 to
65 ps short once routed, with long nets on x1 drivers. This is the second
attempt, and the first that the flow reads.

Cause
-----

We took run 10's routes (platform set) and sign-off's slow extraction, and
compared each net's global-route estimate with its extracted capacitance,
grouped by global-route length. The ratio is the sum of the estimates over
the sum of the extracted values in each group:

.. list-table::
   :header-rows: 1

   * - set
     - 0-10 um
     - 10-40 um
     - 40-80 um
     - 80-160 um
     - over 160 um
   * - platform
     - 1.17
     - 1.10
     - 1.06
     - 0.99
     - 0.97
   * - attempt 1, relative error
     - 0.90
     - 0.92
     - 0.91
     - 0.87
     - 0.88
   * - attempt 2, absolute error
     - 1.11
     - 1.07
     - 1.03
     - 0.98
     - 0.99

Global routes of short nets run long against the detailed routes (gcell
granularity), so per-layer values that suit the 37,000 nets under 5 um are
low for the long ones. The relative-error fit followed the short nets and
read every net over 80 um 12% low. Repair at global route saw those nets
lighter than they were, so neither the slew and capacitance repair nor the
setup repair touched their x1 drivers. The limits were not at fault: the
INVx1 of run 09c drove 10.4 fF at 166 ps of slew, inside the Liberty's
320 ps, so only a true estimate of the load could call for a larger driver.
We did not compare the layer assignment of the two sets.

Fix
---

``scripts/fit_layer_rc.py`` now solves by least squares on each net's error
in fF and ohm, so a net weighs by its size and the long nets set the values.
The fit log also prints the table above for every new fit. The set was
fitted on run 10's routes and the flow reads it (``LAYER_PARASITICS_FILE``):

.. list-table::
   :header-rows: 1

   * - layer
     - platform (ohm/um, fF/um)
     - attempt 1
     - attempt 2
   * - M2
     - 46.2, 0.185
     - 21.4, 0.130
     - 36.4, 0.161
   * - M3
     - 36.3, 0.154
     - 26.8, 0.119
     - 25.3, 0.159
   * - M4
     - 20.3, 0.189
     - 19.4, 0.158
     - 25.7, 0.171
   * - M5
     - 19.3, 0.172
     - 19.2, 0.152
     - 19.0, 0.174
   * - M6
     - 11.9, 0.176
     - 15.2, 0.164
     - 14.9, 0.167
   * - M7
     - 12.5, 0.147
     - 17.0, 0.155
     - 19.5, 0.166

On the nets of the 1,000 worst paths of run 10, attempt 2 estimates the
total capacitance 6% high and the nets over 40 um 2% high, against 7% low
for attempt 1.

Runs
----

Run 11a is the flow with the new set and the old margins (10 ps at every
stage), from synthesis to GDS. Run 11b repeats 11a with eight threads for
placement and the tree (identical results at every stage) and then with a
second router seed (``OR_SEED=2``). Run 11c raises the tree's margin to 20
ps. The extracted figures come from sign-off's slow extraction of each
layout (``--only parasitics``), timed by ``make check-layer-rc``.

.. list-table::
   :header-rows: 1

   * - figure
     - 11a
     - 11b
     - 11c
   * - placement (ps)
     - +4.1
     - +4.1
     - +4.1
   * - tree (ps)
     - +33.2
     - +33.2
     - +18.8
   * - global route before and after repair (ps)
     - -16.1, +22.7
     - -16.1, +22.7
     - -30.7, +29.9
   * - routed, the flow's extraction (ps)
     - +18.9
     - +20.7
     - +24.2
   * - worst of the 1,000 endpoints, sign-off's extraction (ps)
     - +33.0
     - not extracted
     - +42.8
   * - global route against extraction, p90, median, worst (ps)
     - 25.3, 14.0, 58.2
     - not extracted
     - 21.0, 10.3, 45.4
   * - global route reads, on average (ps)
     - 10.4 worse
     - not extracted
     - 8.8 worse
   * - routed hold at the fast corner (ps)
     - +10.2
     - +10.4
     - +12.3

Run 11a is the check on a route that the set was not fitted on. Its worst
gap is on ``rsp_node[431]``, where global route reads low: the response
bus crosses the macro rows on M5 to M7, whose global routes run up to 38%
long. The tag write path that failed in run 09 now drives its long nets
from x2 cells (an INVx2 on 56.6 and 73.0 um of global route, an OA21x2 on
77.4 um) and closes at +42.6 ps at ``wd_in[25]`` of tag way 0 in bank 1.

Stage margins
-------------

Run 11a lost 14.3 ps from the tree to the routed slack, more than its 10 ps
margin, so ``make check-stage-margins`` failed on it:

.. code-block:: text

   stage       slack   margin    floor   routed    drift  result
   cts          33.2     10.0     23.2     18.9    -14.3  FAIL

The routed worst endpoints of runs 11a and 11b are ``u_lookup.s1_pin``
(the pinned-range compare of an install) and the bank 1 tag write data and
enable, the paths of run 09, at +20.7 to +23.9 ps in 11b. We have not traced
the loss after the tree to single nets. The margins
were derived again from these runs, as the specification's section Stage
margins shows: the largest loss (14.3 ps after the tree, 5.7 ps after
global route) plus the 1.8 ps that another router seed moved routed slack,
rounded up to 5 ps and at least 10 ps. That gives 10, 20 and 10 ps. On run
11c the check passes:

.. code-block:: text

   place         4.1     10.0     -5.9     24.2    +20.1  pass
   cts          18.8     20.0     -1.2     24.2     +5.4  pass
   grt          29.9     10.0     19.9     24.2     -5.7  pass

Not checked
-----------

Runs 11a to 11c were not taken through a whole sign-off. Run 11c's layout
went through sign-off's parasitics, slack and electrical checks only. Run 12
is the clean rebuild of 11c's files through ``make signoff``. Two fits have
been made in all, and the second met the bar on the runs that read it.
