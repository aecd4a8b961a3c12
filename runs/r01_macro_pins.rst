Macro pins off the routing tracks
=================================

The first routing of the partition stopped at the start of detailed routing
with DRT-0073, no access point for any of the 1,112 pins of the eight
``fakeram_256x64`` macros. The macros' pins sit on M4 at 41.664 um and below,
in steps of 48 nm from 0.012 um, and the M4 tracks start at 0.012 um with the
same pitch. The floorplan put the macro rows on the core edge at 1.08 um,
which is half a track off, so every pin lay between two tracks.

We now raise each macro row onto the track grid (1.104 um for the lower row)
in the floorplan, and the floorplan check accepts rows up to one track above
the core edge.

The second run routed, but left four M4 spacing markers at y = 43.104 um,
one at each column of macros::

    violation type: Metal Spacing
        srcs: net:_02427_ inst:u_bucket_ram.u_macro_0
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The two macro rows abutted, and the router's access to ``rd_out[0]`` at the
foot of each upper macro came within spacing of the lower macro's M4
obstruction. The rows now stand 0.144 um apart (three M4 tracks), and the
third run routed with no marker.

============================ ============ =========== ==========
figure                       off tracks   abutting    parted
============================ ============ =========== ==========
macro pins without access    1,112        0           0
router markers               (stopped)    4           0
setup at global route, ps    +21.4        +21.0       -3.6
============================ ============ =========== ==========

The floorplan check also follows scan chains through ``CKINVDCx20``
inverters now, which placement repair had put on one chain.
