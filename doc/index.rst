Chatham-ITC
===========

Chatham-ITC is the integrity-tree shortcut cache of one DDR5 channel in the
secure memory controller. It is described in these documents:

- Chatham-ITC specification, the design with its pipeline, clocking,
  floorplan and budgets
- Chatham-ITC interface, what is seen at the ports and in the registers
- Chatham-ITC integration notes, what the neighbours, the chip and software
  must do, and the hand-off views
- Chatham-ITC design review, the faults found in the plan and their fixes
- Chatham-ITC flow notes, the parts of the flow that carry over to the next
  block and how to remake them
- Chatham-ITC releases 1.3 and 1.3.1, what they hold and their figures at both
  speed grades (the notes of releases 1.0 to 1.2 stand in their release
  commits)
