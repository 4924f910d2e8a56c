Withdrawn 512x32 memory
=======================

The memory release withdraws the two-port shape
``RM_IHPSG13_2P_512x32_c2_bm_bist``, which the original plan used twice in
every partition. The technology set-up (``make tech``, script
``flow/tech/setup.tcl``) builds ``build/tech/`` from the installed kit: the cell
library at the slow, typical and fast corners and every two-port memory of the
kit, with the withdrawn shape left out of every list. The lists are what
synthesis, the layout flow and the scripts read, so a reference to the
withdrawn shape has no view anywhere and stops at link.

Lists
-----

============== ===== ============= ==========================================
list           lines 512x32 lines  contents
============== ===== ============= ==========================================
lib_slow.list  10    0             cells slow_1p08V_125C, memories slow_1p08V_125C
lib_typ.list   10    0             cells typ_1p20V_25C, memories typ_1p20V_25C
lib_fast.list  10    0             cells fast_1p32V_m40C, memories fast_1p32V_m55C
lef.list       11    0             technology, cells, memories
gds.list       10    0             cells, memories
model.list     9     0             memory simulation models
macros.list    9     0             released two-port memories
withdrawn.list 1     1             the withdrawn shape, for the check below
============== ===== ============= ==========================================

The kit characterizes its memories' fast corner at -55 C and its cells at
-40 C. The fast list pairs the two, since the kit has no memory view at -40 C.

Link check
----------

``flow/tech/withdrawn_probe.sv`` is a one-line module that instantiates the
withdrawn shape. ``make tech`` synthesizes it against ``lib_slow.list`` and
passes only when synthesis stops at link on the missing module. The same probe
with the 256x32 shape links. The tool's lines are kept in
``tools/logs/withdrawn_macro.txt``.

================================== ==========================================
shape in the probe                 result
================================== ==========================================
RM_IHPSG13_2P_512x32_c2_bm_bist    stops at link: no module of that name
RM_IHPSG13_2P_256x32_c2_bm_bist    links (the unconnected probe then builds
                                   to 0 cells)
================================== ==========================================

Not checked
-----------

The layout flow reads ``lef.list`` and ``gds.list`` but was not probed with the
withdrawn shape, and the kit itself still holds the withdrawn views under
``$PDK_ROOT``. Only the lists keep them out of the flow.
