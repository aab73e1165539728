Runs 05 and 06: slew after hold repair
======================================

Run 04 left three pins of weak HB1 delay cells over the 320 ps slew limit at
SS (worst 393 ps). The delay cells came from hold repair, which ran after the
last design-rule repair, so nothing repaired the long nets that they drive.
The flow now repairs the design rules once more after hold repair and then
repairs hold again behind the new buffers.

.. list-table::
   :header-rows: 1

   * - run
     - mc_clk setup at detailed route (ps)
     - mc_clk hold at detailed route (ps)
     - sign-off slew misses
   * - 04
     - 36.5
     - 6.3
     - 3 pins, worst 393 ps
   * - 05
     - 25.1
     - 7.5
     - 1 pin, hold10947/A at 360 ps
   * - 06, with a 20% slew margin
     - 35.3
     - -4.4
     - not signed off

Run 05 failed as a release candidate for another reason. It was built in a
work folder that had just held a trial of a denser macro grid, and the grid
script was put back with its old date, so make judged the floorplan stage up
to date and kept the trial grid. Sign-off then read a static drop of 16.6% on
VDD and 32.6% on VSS at the data macros:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 16.618 % (at most 3), 116 mV at
                      u_lookup.g_data_bank[0].g_data_slice[5].u_data_ram.u_macro
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold10947/A 0.3597 ns (at most 0.32)

Its slew result still stands for the repair, since the grid does not move
signal slew by much, but its other figures are not used. The flow's stages
are redone when their inputs' dates change, not their content, which is how
the stale grid was kept; that weakness is listed in the README.

Run 06 kept 20% of every slew and capacitance limit in hand in the extra
repair. The buffers that it added were faster than the delay cells that they
relieved, and the second hold repair left mc_clk hold at -8.7 ps after global
route and -4.4 ps after detailed route, so the run was stopped before sign-off
and the change was taken back. Run 07 rebuilds the flow of run 05 from a clean
folder.
