GDS XOR between revisions, seen to fail
========================================

The specification accepts revision A1 only when a GDS XOR against A0 shows
no difference below V1 (*Dorsten-CBU specification*, section "Late
changes"). ``make gds-xor`` runs that check with ``scripts/gds_xor.py``:
both layouts are read flat and every layer of either file is XORed in one
tiled run of 30 um tiles on 4 threads, and the texts of each layer are
compared as a list of strings and positions. The layers are classed from the
kit's own layer properties and the LEF/DEF layer map of its technology file,
by name. A metal or via name gives the layer's place in the stack. Every
other named layer (wells, fins, gate, gate cut, active, implants, threshold
voltages, LIG, LISD, boundary, die area) counts as below V1. Only V1 to M7
may differ. A layer that is absent from the map takes the class of the other
datatypes of its number, and is reported. A layer with no class fails the
check, as does a missing input or an unreadable map.

No A1 layout existed yet, so the check was run on the routed A0 layout
against itself and against edited copies of it. ``make gds-xor-selftest``
writes each copy with the script's own ``edit`` command and expects the
verdict in the table below. The A0 layout was streamed from commit
``78b86e4``, with flow changes that were not yet committed in the working
tree (165,338,092 bytes, sha256 ``ab6ce268610327ca``). The selftest passed
and took 12 minutes 40 seconds for its six runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Change to the copy
     - Expected
     - Verdict
     - Differing layers
     - Run time
   * - ``same``
     - none, A0 against itself
     - pass
     - PASS
     - none
     - 104 s
   * - ``m2_shape``
     - a 0.2 x 0.2 um box on M2 at (1.026, 30.240)
     - pass, M2 reported
     - PASS
     - M2 20/0, 1 shape, 0.04 um2
     - 114 s
   * - ``m1_shape``
     - the same box on M1
     - fail
     - FAIL
     - M1 19/0, 1 shape, 0.04 um2
     - 108 s
   * - ``m8_shape``
     - the same box on M8
     - fail
     - FAIL
     - M8 80/0, 1 shape, 0.04 um2
     - 133 s
   * - ``lvt_swap``
     - one ``FILLERxp5_ASAP7_75t_R`` at (197.37, 29.16) placed as its
       ``_L`` twin
     - fail
     - FAIL
     - LVT 98/0, 1 shape, 0.0146 um2
     - 131 s
   * - ``unmapped_layer``
     - the same box on 200/0, a layer that the map lacks
     - fail
     - FAIL
     - 200/0, unclassified
     - 125 s

The run times include about 8 s of reading and 70 to 100 s of XOR. They
rose with the load that other jobs put on the machine at the time.

Reports
-------

Layers compared, from the run of A0 against itself::

  gds_xor: below V1: 19 layers: well drawing 1/0, well pin 1/251, fin drawing 2/0, P_SUB pin 3/251,
    Gate drawing / GATE 7/0, GCut drawing 10/0, Active drawing 11/0, Nselect drawing 12/0,
    Pselect drawing 13/0, LIG drawing 16/0, LISD drawing 17/0, V0 drawing / V0 18/0, M1 drawing / M1 19/0,
    M1 pin / M1.PIN 19/251, SDT drawing 88/0, SLVT drawing 97/0, LVT drawing 98/0,
    BOUNDARY drawing / BOUNDARY 100/0, DIEAREA 235/0
  gds_xor: V1 to M7: 21 layers: M2 drawing / M2 20/0, M2 pin / M2.PIN 20/251, V1 drawing / V1 21/0, ...
    M7 drawing / M7 70/0, M7 label / M7.LABEL 70/2, M7 pin / M7.PIN 70/251
  gds_xor: above M7: 6 layers: V7 drawing / V7 75/0, M8 drawing / M8 80/0, V8 drawing / V8 85/0,
    M9 drawing / M9 90/0, M9 label / M9.LABEL 90/2, M9 pin / M9.PIN 90/251

Lines of the report of A0 against itself::

  A0: build/h4/a0.gds (165338092 bytes, sha256 ab6ce268610327ca), top dorsten_cbu, dbu 0.00025 um, 275 cells
  extent: 411.588 x 90.720 um; change allowed on V1 to M7
  run: 104.3 s (10.1 s reading, 68.6 s XOR), 4 threads, tiles of 30 um
  layer                         number  group     A0 shapes   A1 shapes  differing    area um2  texts
  fin drawing                    2/0    below       5162540     5162540          0      0.0000      0
  M1 drawing / M1               19/0    below       2133279     2133279          0      0.0000      0
  M1 pin / M1.PIN               19/251  below       1317281     1317281          0      0.0000      0
  M2 drawing / M2               20/0    window      1268608     1268608          0      0.0000      0
  layers compared: 46; differing below V1: 0, on V1 to M7: 0, above M7: 0
  gds_xor: PASS

The copy with an M2 box::

  M2 drawing / M2               20/0    window      1268608     1268609          1      0.0400      0
  layers compared: 46; differing below V1: 0, on V1 to M7: 1, above M7: 0
  differs: M2 drawing / M2 20/0 [window] 1 shapes, 0.0400 um2, 0 texts
  gds_xor: PASS

The copy with an M1 box::

  M1 drawing / M1               19/0    below       2133279     2133280          1      0.0400      0
  differs: M1 drawing / M1 19/0 [below] 1 shapes, 0.0400 um2, 0 texts
  fail: M1 drawing / M1 19/0 (below V1) differs: 1 shapes, 0.0400 um2, 0 texts
  gds_xor: FAIL

The copy with one filler cell swapped to LVT, and the one with a layer that
the map lacks::

  fail: LVT drawing 98/0 (below V1) differs: 1 shapes, 0.0146 um2, 0 texts
  note: 200/0 is not in the map and its layer number gives no class
  fail: layer 200/0 (unnamed) cannot be classified

Each of these was also seen to fail with exit 1, outside the selftest:
a missing A1 file, a missing technology file, a technology file naming a
missing layer properties file, a properties file cut off in the middle, and
one whose SDT entry had a wildcard source in place of a layer number. A
shape on 19/7, a datatype that the map lacks, was classed by its number as
M1 and failed the check. A changed text on M2.LABEL passed with two texts
reported on that layer.

Not checked
-----------

* No A1 layout was compared, because none was built. The check on the real
  pair is still to be run.
* The XOR compares the area that each layer covers, so a shape drawn twice,
  or a new shape lying wholly inside an existing one on the same layer, is
  not seen. Texts are compared by string and position only, not by
  orientation or size.
* Cell names, instance names and properties are not compared. A renamed cell
  with the same shapes passes.
* The memories are empty black-box cells in both files, so nothing inside
  them is compared.
