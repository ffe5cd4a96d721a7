GDS XOR of revisions A0 and A1
==============================

``make gds-xor`` compared the GDS of the frozen A0 layout with that of A1
(both changes, built by ``make a1`` at commit ``353abd9``), flattened, on every
layer of the kit's layer map. Below V1 and above M7 no shape differs, so A1 is
a change of V1 to M7 alone. The A1 layout of the first A1 whole run
(``e2dd4a4``) gave the same verdict.

.. code-block:: text

   A0: build/dorsten_cbu/final.gds (170436660 bytes, sha256 6f9007d2ba8eecf9), top dorsten_cbu, dbu 0.00025 um, 287 cells
   A1: build/a1/final.gds (170738626 bytes, sha256 ddbce90057e894a6), top dorsten_cbu, dbu 0.00025 um, 287 cells
   extent: 411.588 x 90.720 um; change allowed on V1 to M7
   run: 136.0 s (11.9 s reading, 97.8 s XOR), 4 threads, tiles of 30 um
   layer                         number  group     A0 shapes   A1 shapes  differing    area um2  texts
   well drawing                   1/0    below        516516      516516          0      0.0000      0
   fin drawing                    2/0    below       5165480     5165480          0      0.0000      0
   Gate drawing / GATE            7/0    below       1769115     1769115          0      0.0000      0
   Active drawing                11/0    below        351188      351188          0      0.0000      0
   LIG drawing                   16/0    below       1638221     1638221          0      0.0000      0
   LISD drawing                  17/0    below       1371354     1371354          0      0.0000      0
   V0 drawing / V0               18/0    below       3899479     3899479          0      0.0000      0
   M1 drawing / M1               19/0    below       2107243     2107322          0      0.0000      0
   M1 pin / M1.PIN               19/251  below       1315229     1315229          0      0.0000      0
   M2 drawing / M2               20/0    window      1260628     1261536        540      4.6516      0
   V1 drawing / V1               21/0    window      3209706     3209785        345      0.1118      0
   M3 drawing / M3               30/0    window      1001064     1002647        644      5.4217      0
   M4 drawing / M4               40/0    window       518124      519657        550     20.9678      0
   M5 drawing / M5               50/0    window       361751      363240        446     15.0707      0
   M6 drawing / M6               60/0    window       149800      150623        328     53.4388      0
   M7 drawing / M7               70/0    window        62782       63166        163      9.4557      0
   V7 drawing / V7               75/0    above          3564        3564          0      0.0000      0
   M8 drawing / M8               80/0    above           754         754          0      0.0000      0
   V8 drawing / V8               85/0    above         29792       29792          0      0.0000      0
   M9 drawing / M9               90/0    above           190         190          0      0.0000      0
   SLVT drawing                  97/0    below         24410       24410          0      0.0000      0
   LVT drawing                   98/0    below         44229       44229          0      0.0000      0
   BOUNDARY drawing / BOUNDARY  100/0    below        516515      516515          0      0.0000      0
   layers compared: 46; differing below V1: 0, on V1 to M7: 12, above M7: 0
   gds_xor: PASS

M1 holds more shapes in A1 than in A0, but no area differs: they are the M1
enclosures of the new V1 vias onto the spare cells' pins, each inside the
pin's own M1 shape. The differing shapes on V1 to M7 are the wires and vias of
the spare cells' new connections and of the A0 nets that gained or lost a pin
(``runs/a1_eco_trial.rst``).

The check's failure on bad inputs is recorded in ``runs/gds_xor_selftest.rst``.
