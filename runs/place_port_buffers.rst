Buffers on the ports that repair leaves bare
============================================

The second whole sign-off run still found four input ports that meet logic
directly: ``rst_core_n`` and ``hresetn``, which the port-buffering step
passes over, and ``memfill_rdata[99]`` and ``memfill_rdata[111]``, whose
loads setup repair had moved back onto the port net. A pass that puts a
buffer on every such input after each repair (33 at placement, 16 after the
clock tree) was tried in a separate build.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS after the clock tree (ps)
     - TNS (ps)
     - Router violations left
   * - without the pass (the signed-off layout)
     - -63.7
     - -928
     - 0
   * - with the pass
     - -112.4
     - -3,932
     - 2 (the stage stops)

The inserted buffers were placed where the insertion put them, away from the
port's loads, and the detailed placer could not bring them back, so the pass
cost 49 ps after the tree and left two router violations. It was taken out;
the four ports stay in ``signoff/pending``. Buffering them at the floorplan,
before any repair, with a location beside the pin, is the next try.
