Unknown response IDs while no response is valid
================================================

A probe, not a check of the project: it is not in ``make`` or CI, and its
bench was a scratch copy that is not committed.

Cause
-----

The AXI4 rules leave a channel's payload free while its valid is low, so a
NoC may drive ``dn_bid`` unknown between responses. The bench of the
project's simulations drives it so, and a four-state run of its order test
(``+test=order``) on the RTL of the base failed 20 cycles out of reset with
``bvalid xxxxxx``, on the base and on the patched copy alike. The
four-state check of the control outputs (``make check-xprop``) drives
``dn_bid`` to 0 between responses, and sign-off runs the bench in two
states, so neither had seen it.

The south-edge unit routes a B response to its port as the valid bit
shifted by the port field of the registered ID (``b_push_valid`` in
rtl/marb_dn.sv). In a four-state simulation of the RTL, a shift by an
unknown amount is unknown in every bit, even when the valid bit is 0, so
every port's ``b_in_valid``, and from it the B FIFO's count and ``bvalid``,
go unknown. The gates that synthesis makes for the shift hold each bit at 0
while the valid bit is 0.

Run
---

A copy of the four-state check's bench (tests/xprop_tb.sv) drove
``dn_bid`` unknown at the start and after each response, and otherwise ran
unchanged, with the simulator, on 2026-12-25:

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL of the base at ``2f0ea6f`` (the 1.0 function, release 1.1's
       structure)
     - FAIL: 18 of the 44 control outputs unknown after the reset's
       release (35,665 of 93,050 samples), among them every port's
       ``bvalid`` from 81 ns and ``dsp1_wready`` from 165 ns
   * - marb's routed netlist from the release run of ``06378e4``
       (build/flow/def/6_final.v)
     - PASS: 0 of 12,356 samples unknown, in reset or after it; all of the
       traffic completed

The layout therefore answers known values with unknown IDs on an idle B
channel; the RTL model does not. A four-state simulation of the RTL, such as
a chip's own, sees false unknowns on ``bvalid`` and what follows from it
whenever its NoC model drives ``dn_bid`` unknown with ``dn_bvalid`` low. The
base's RTL is frozen, so the shift stays as it is, and the README lists this
as open. Decoding the ID first and gating the decode with the valid bit
would keep the RTL known in four states; that was not tried.
