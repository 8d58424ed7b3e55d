Flow bring-up
=============

Before the stop's RTL landed, the flow scripts were run on a temporary
netlist with the stop's ports, units and twelve macros, kept in the build
folder and never committed. Three faults of the flow showed up and were fixed
before the first run on the real RTL. No figure of those runs describes the
design.

Repair after scan stitching
---------------------------

The scan chains are stitched by an odb script after global placement. In the
same session the next command stopped::

   [ERROR EST-0104] inconsistent parasitics state
   Error: place.tcl, 53 EST-0104

The script creates and destroys nets and cells behind the parasitics
estimator, which then refuses to buffer the ports. The fix split placement in
two sessions: ``global_place.tcl`` places, stitches and writes
``3_1_global_place.odb``, and ``place.tcl`` starts repair from it.

Port buffers beside edge macros
-------------------------------

Detailed placement then failed on twelve port buffers::

   [INFO DPL-0034] Detailed placement failed on the following 12 instances:
   [INFO DPL-0035]  input2698
   [ERROR DPL-0036] Detailed placement failed.

``buffer_ports`` puts each buffer at its pin, and on the west and east edges
the pins sit beside macros that stand flush with the core edge, 33 um away
from the nearest row on the west. The default displacement limit of the
legalizer is about 27 um. ``detailed_placement -max_displacement {1000 200}``
(54 um) let every buffer reach a row.

Macros with bracketed names
---------------------------

``place_macro`` did not find ``u_egress/g_bank[0]...`` by the name that
OpenSTA printed (``MPL-0020``), because the database keeps the escaped name.
``macros.tcl`` now takes every macro's name from the database itself.
