Sokoto-LRC
==========

Sokoto-LRC is the lockstep read comparator and return buffer of a
dual-channel LPDDR2 controller, in IHP SG13G2. These documents describe it:

* `Specification <specification.rst>`_, the plan of the block with its data
  flow, ordering rules, clocks, resets, floorplan, power grid and test
* `Interface <interface.rst>`_, the ports, protocols and registers
* `Integration notes <integration.rst>`_, the hand-off views and what the
  chip must provide
* `Design review <design_review.rst>`_, the faults found in the plan and their
  fixes
* `Test plan <test_plan.rst>`_, the testbench runs and what each covers
