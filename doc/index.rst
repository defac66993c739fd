Coiba-JBR
=========

Coiba-JBR is a four-link JESD204C-to-JESD204B bridge on IHP SG13G2 at 133.33 MHz. Each link takes
two 64b/66b lanes from PHYs on the west edge, aligns them in a deskew buffer against the LEMC,
repacks the samples and sends them on four 8b/10b lanes to PHYs on the east edge, at 128 payload
bits per cycle in both directions.

* `Specification <specification.rst>`__: levels, pipeline and latency, memories and their timing,
  floorplan, clock structure, power grid and the budgets between the levels.
* `Interface <interface.rst>`__: ports, framing, registers, resets and the outcome of requests that
  meet.
* `Integration notes <integration.rst>`__: pins by edge, clocks, resets, scan, the abutted PHYs,
  power and the hand-off views.
* `Design review <design_review.rst>`__: the findings of the reviews of the plan and of the
  changes after it, their fixes and the runs that cover them.
