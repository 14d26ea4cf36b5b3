Metal-only changes
==================

These rules make a metal-only change on the final layout of this build. They
made releases 1.2 and 1.3 on release 1.1's layout, and those releases are
rebuilt from their own commits (release history). Here they serve the next
change on release 1.4's layout.

A change lives in a folder of its own with patches of ``rtl/`` and ``tb/``,
a design file that names the patched copies under the build folder, a
sign-off configuration with [frozen] from the final layout, and a make
include that runs these rules with its own ``ECO_NAME``, ``ECO_DIR``,
``ECO_PATCHES`` and ``ECO_CONFIG``. ``eco_revision/`` is such a folder.

==============  ==============================================================
File            Content
==============  ==============================================================
``eco.mk``      patched copies of the RTL and testbench, their bench and
                synthesis, and the hand-off, sign-off and own checks of the
                changed layout
``layout.mk``   the spare-cell ECO stage, its final stage and GDS, and its bad
                case
==============  ==============================================================

The spare-cell stage (``make eco-layout`` in the change's sub-make) starts
from ``build/flow/6_final.odb``. ``scripts/eco_patch.py`` takes the cones of
the changed registers from the synthesis of the patched RTL, synthesis maps
them onto the spare functions, and ``flow/eco_metal.tcl`` wires them to the
nearest free spares, repairs hold with spare buffers and routes only the
touched nets. Runs r22 and r27 record the two changes made this way.

A change of REVISION alone needs no spare gate. Its tie stage
(``flow/eco_revision.tcl``) moves the read logic of each changed bit to a tie
net of the other value, and its final stage and GDS are those of
``layout.mk`` (run r37).
