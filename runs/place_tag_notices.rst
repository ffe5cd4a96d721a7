Tag change notices beside the validator
=======================================

After the fill pins moved, the worst paths on placement ran from
``memtag_addr`` to the validator's ``bit_value``, ``cap_ok`` and ``cap_known``
registers. The notice pins stood in the tag-bit region's channels on the far
west, while the validator's logic sits in the central region.

The tag notices now have their own pin group at the west end of the central
region's south edge, ahead of the memory-side channels.

.. list-table::
   :header-rows: 1

   * - Notice pins
     - WNS on placement (ps)
     - TNS on placement (ps)
     - WNS on routes (ps)
     - TNS on routes (ps)
     - Overflow (tracks)
   * - tag-bit channels
     - -43.1
     - -52
     - -46.6
     - -300
     - 1,864
   * - central region, west end
     - -33.7
     - -165
     - -48.1
     - -874
     - 1,959

The worst path improved by 9 ps but stayed on the same registers: it is 13
gates deep after the 365 ps input budget, so placement cannot close it. Later
RTL changes removed it (see the current placement). The paths from the core
reset synchronizer to the device ready and memory-side valid outputs
(-17.5 ps), and the tracker's completion match into ``trk_room`` (-15.7 ps),
were next.
