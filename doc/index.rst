Overfall-scan documents
=======================

Overfall-scan is an Arrow column-scan appliance image for the LFE5U-85F-8BG381.
Start with the specification, which describes the design as built, and use the
interface specification when you write host software or tests against the
ports and registers.

* `Specification <specification.html>`_: units, memory system, scan
  descriptor, lanes, registers, flash layout, rates and sizes
* `Interface specification <interface.html>`_: UDP command protocol,
  sessions, loads, fetches and the outcome of colliding requests
* `Clock and reset plan <clock_reset.html>`_: clocks, PLL settings, resets,
  reset of one domain alone, clock crossings
* `External timing budget <timing_budget.html>`_: SDRAM and RGMII budgets
  and the SDRAM clock phase
* `Pin and bank plan <pin_plan.html>`_: package pins, banks and I/O
  standards
* `Floorplan <floorplan.html>`_: what the committed flow places (every cell
  freely), the arrangements that ``flow/floorplan.py`` offers, and the place
  for the release run's placement
* `Protocol model <model_protocol.html>`_: Murphi model of the UDP command
  protocol
* `Pipeline model <model_pipeline.html>`_: Murphi model of the generator,
  return and reorder pipeline
* `Design review <design_review.html>`_: faults found in the plan, their
  fixes and the tests that cover them
