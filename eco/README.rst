Release 1.2 change
==================

Release 1.2 is release 1.1 with STATUS bit 4, `frame_done`, added in metal
only. The RTL and the testbench under ``rtl/`` and ``tb/`` build release 1.1
and stay as they are. The change is kept here as patches, which ``make
eco-src`` applies with ``patch -p1`` to copies under ``build/eco/src``. The
design file ``design.json`` names those copies, and the sign-off
configuration ``signoff/cutbank_asw_eco.toml`` reads it.

=====================  ======================================================
File                   Content
=====================  ======================================================
``rtl.patch``          the `frame_done` register, the clear that acts on the
                       first of its two `clk` cycles, and the wider status
                       buses (``asw_pix_in``, ``asw_regs``, ``cutbank_asw``)
``tb_model.patch``     the bench's model of `frame_done`, kept from what the
                       bench sees at the ports
``tb.patch``           bit 4 compared on every STATUS read, and the new tests
                       inside the runs `regs`, `core_reset`, `axi_reset` and
                       `backpressure`
``design.json``        the design file of release 1.2: the patched copies and
                       the same twelve bench runs
``eco.mk``             patched copies, their synthesis, and the hand-off,
                       sign-off and own checks of the ECO layout
``layout.mk``          the metal-only ECO stage and its bad case
=====================  ======================================================

Each patch begins with a header that says what it changes and why. The
interface document specifies the bit (Status, Requests on one resource,
Resets), and the design review lists its findings F1 to F6.

The ECO stage (``make eco-layout``) starts from release 1.1's final database
as ``make`` rebuilds it. ``scripts/eco_patch.py`` takes the cones of the
patched registers from the synthesis of the patched RTL, synthesis maps them
onto the spare functions, and ``flow/eco_metal.tcl`` wires them to spare
cells and routes the touched nets. Run r22 records the patch, the spares
used and the timing of the patched paths.

The order from a clean checkout is ``make signoff`` (release 1.1), then
``make eco-layout eco-signoff`` and ``make eco-check-handoff``. The release
1.2 targets need ``BUILD_DIR`` to be ``build``, since the design file names
the copies there.
