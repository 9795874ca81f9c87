Sign-off logic and gate-level checks on the clock-tree database
===============================================================

Run: ``signoff run signoff/bdec.toml -D stage=cts --only
size,structure,crossings,equiv,rtl,gatesim -j 4`` at commit ``90e9918``, on
``build/cts/bdec.odb`` rebuilt after the stitching fix (commit ``c837e05``).
The routed database adds only routing, fill and repair buffers to this netlist.

First try
---------

An earlier run on the clock-tree database before the stitching fix failed
structure and crossings:

.. code-block:: text

   FAIL  structure    2 of 6 items passed, 23 s
           fail loop: 14 combinational loops not listed under [[allow]] what = "loop": (_65342_), ...
           fail constant_output: 41 constant outputs not listed ...
           fail unread_input: 33 unread inputs not listed ...
           fail drivers: 14 nets with drivers that can fight not listed ...: ring_out[0], ...
   FAIL  crossings    1 of 2 items passed, 58 s
           fail unlisted/func: 315 crossings with no [[crossing]] entry ...

The loops and the fighting drivers were one fault of the stitching script's port
buffers (see the clock-tree record). The constant outputs are the completion
record's fixed bits and the unread inputs the ignored header and response bits,
both as the interface specification gives them; they are now listed with that
reason. The crossings are the table-write handshake (two synchronizers, the
command register and the read result as qualified data) and the two reset
synchronizers, now listed by scheme.

Result
------

.. code-block:: text

   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 338 s
   PASS  rtl          6 of 6 items passed, 352 s

Equivalence and the RTL comparison hold with ``scan_en`` at 0, and the scan
outputs are not compared (they are listed as inserted ports). Shift mode is
covered by the own scan shift simulation, not by these checks.
