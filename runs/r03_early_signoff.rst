r03: early sign-off on the placed database
==========================================

``signoff run signoff/urtite_anc.toml --early build/flow/place.odb`` judged the constraints of
the three modes on the database of r02::

   FAIL  sdc          32 of 34 items passed, 44 s
           fail input_delay/scan: rx0_data[0], rx0_data[1], rx0_data[2] and 20 more: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns as written at slow_1p08V_125C)
           fail output_delay/scan: spi_miso, tx0_data[0], tx0_data[1] and 18 more: no [[timing.port]] gives output_ns (the SDC has [0, 5] ns as written at slow_1p08V_125C)
   PASS  constrained  26 of 26 items passed, 44 s
   PASS  exceptions   3 of 3 items passed, 43 s

Cause
-----

The limits give port budgets for the func and bist modes only. In the scan mode the tester
drives the chain inputs, ``scan_en`` and the SPI pads and samples the chain outputs, so the
scan SDC gives these ports 5 ns each way against the clock that shifts them, and the
configuration has no entry to hold that figure to.

Fix
---

Four ``[[timing.port]]`` entries for the scan mode (receive data, transmit data, SPI and
``scan_en``, 0 to 5 ns each way) and the ``[[timing.macro_pin]]`` entry for the 25 output pads
were tried in a copy of the configuration. The same early run then gave::

   PASS  exceptions   3 of 3 items passed, 48 s
   PASS  sdc          34 of 34 items passed, 48 s
   PASS  constrained  26 of 26 items passed, 48 s
   SIGNOFF PARTIAL urtite_anc (not signed off): 4 passed; not applicable: placement

==========  ==========  ===========
check       before      after
==========  ==========  ===========
sdc         32 of 34    34 of 34
exceptions  3 of 3      3 of 3
constrained 26 of 26    26 of 26
==========  ==========  ===========

An early run does not judge reference pins, slack, latencies or the port budgets against the
clock arrival, so those wait for a routed database.
