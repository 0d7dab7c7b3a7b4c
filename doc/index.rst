=====
brx
=====

``brx`` is the dual-rate 10G-EPON upstream burst receiver and MPCP engine for
four OLT ports, implemented flat in ASAP7 at 1.0 GHz.

- `brx block specification <specification.html>`_: units, memories, clocks,
  resets, modes, scan, floorplan, and the derived sizes and margins.
- `brx interface specification <interface.html>`_: ports, line formats,
  protocols, registers, and the outcome where requests meet.
- `brx design review <design_review.html>`_: findings on the plan, their fixes
  and the tests that cover them.
- `brx verification summary <verification.html>`_: the testbench, coverage,
  mutants and known weaknesses.
- `brx integration notes <integration.html>`_: what the chip provides and
  observes.
- `brx release 1.0 notes <release_notes.html>`_: the final database, its
  verdict, the views and the listed misses.
