Run 023: first whole ECO1 sign-off, a port without its buffer
==============================================================

``make signoff-eco1 SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 9cda668 with an empty build folder, beside the locked limits. It
rebuilt the 1.0 layout (its final netlist equal byte for byte to the view of
release 1.0), ran the ECO1 stage on it, and ended SIGNOFF FAIL with 29 checks
passed and one failed:

::

    FAIL  electrical   12 of 13 items passed, 644 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_pstrb[0], apb_pwdata[1]
    SIGNOFF FAIL biskra_cpe_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The patch script had taken an input port of the patch logic as the port's
own net, so the spare NAND2 that decodes ``apb_pstrb[0] & apb_pwdata[1]``
hung on the two port nets in front of their input buffers. Every input of
1.0 has a buffer at the pin, and the sign-off holds every port to one. The
script now takes the output of the port's buffer, and fails if an input has
no single buffer. The same 22 spares are used, and the router again changes
48 nets.

Everything else passed in this run, among them frozen (11 of 11, the four
moved flops excepted from the clock tree), crossings (9 of 9 with the new
toggle synchronizer), equiv and rtl against the patched RTL, gatesim with
the ECO1 bench on both netlists, mutants (100%, 95% in control logic), drc,
lvs, power (74.8 mW) and IR (VSS 1.61%), and every own check: scan flush,
reset with unknown and with random inputs, floorplan, Vt share, clock trees
(core_clk register skew 22.8 ps at SS, as in 1.0, with the used spares counted), IR map, timing
models, and scan patterns with diagnosis. Nothing was recorded, since the
run failed.

The fix (commit ebdd154) was checked on the working build with ``--only
electrical, frozen, structure, crossings`` (all passed, electrical 13 of 13)
before run 024.
