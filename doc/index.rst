msc_slice
=========

``msc_slice`` is the memory-side DRAM-cache controller for one stacked-DRAM
channel, built flat in ASAP7 at 1.0 GHz. The die carries 32 of them. These
documents describe it.

* `Specification <specification.rst>`_, the design with its floorplan, clocking
  and power plan.
* `Interface <interface.rst>`_, everything seen at the ports and registers,
  with the rules and bounds that the testbench checks.
* `Microarchitecture <microarchitecture.rst>`_, the internal design as built.
* `APB crossings <apb_crossings.rst>`_, the handshakes between ``apb_pclk``
  and ``clk``.
* `Protocol model <protocol_model.rst>`_, the Murphi models of the ordering
  protocol and what they found.
* `Bus plan <bus_plan.rst>`_, the long buses, their layers, stations and
  repeaters.
* `Verification <verification.rst>`_, the testbench runs, coverage, mutants
  and our own checks.
* `Design review <design_review.rst>`_, the review findings and what covers
  each.
* `Integration notes <integration.rst>`_, for the chip team.
