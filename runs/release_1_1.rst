Release 1.1
===========

Release 1.1 is commit ``3966bff``: revision B0 judged with the sign-off
command's release bars, and revisions A0 and A1 rebuilt to their release 1.0
checksums, all on one clean clone of that commit with an empty build folder.

B0
--

``make signoff-b0 SIGNOFF_ARGS=--release THREADS=8`` built B0 from A1's RTL
to GDS, proved its final netlist equal to A1's RTL, ran the sign-off command
with ``--release`` and then the project's own checks. B0's final DEF and GDS
came out byte for byte as in the working build that the first whole run
judged (``runs/signoff_b0.rst``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/b0/final.def``
     - ``a7bd791cd7d3933aced14ab622f2b516c5a6d60b536ee9c81d6c385b2c98f3e5``
   * - ``build/b0/final.gds``
     - ``f4047e38be2d6aa97238b367ecbedf26d5531b7583697151502ce76cde67da16``

The sign-off command with ``--release`` gave SIGNOFF PASS, 30 checks passed,
among them the record (22 of 22 figures as the first whole run recorded
them) and the goal of at most 12,800 um2 of cell area::

  PASS  slack        39 of 39 items passed, 723 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dorsten_cbu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run took 97 minutes at ``-j 8`` while the A0 and A1 rebuilds and the
fault run shared the machine.

The project's own checks then ran in the clone on the same layout: the scan
shift through all 16 chains (18,177 flops), the four-state reset check, the
bound assertions with their controls, utilization and outline, SLVT share
and spare cells passed. The clock check had given ``clk_core`` and ``hclk``
at SS within 1.7 ps of A0's mean arrival (skew 78.3 ps, the known miss) when
this record was written; its other corners were still running. The same
layout, byte for byte, passed the mean check at every corner in the working
build (``runs/signoff_b0.rst``).

A0 and A1
---------

``make final a1`` in the same clone rebuilt A0 and A1 with every file at its
recorded checksum (``runs/a0_rebuild.rst``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - A0 ``final.odb``
     - ``5e15a3000ce5993d621b05a387bbce0b8f3a13d868956da46ed2be94d0cb339c``
   * - A0 ``final.def``
     - ``e67e4053f15ef29274f563d4cd6da38f181e80f65aab55080930268189f9bbcb``
   * - A0 ``final.v``
     - ``2b47717147da1b62759962966bc93ce2386e94184c41f033f5dbed63633e2a14``
   * - A0 ``final.gds``
     - ``6f9007d2ba8eecf9a71697092780bcbe9dab8bcf9436b859a91e2098416d7527``
   * - A1 ``final.odb``
     - ``2db5ab05ae317c5afe5f3f221e14b47a29c786774a5b287d79100082219f76a5``
   * - A1 ``final.def``
     - ``211af0385aea3e9d67b3c789414edc8fb8cfe72d31400d9beea46975a32b471b``
   * - A1 ``final.v``
     - ``f55c1f82e01cf5509429e4bb04cedd5581eaf5e2bdb5700f1a74ea76dd3e8ca7``
   * - A1 ``final.gds``
     - ``ddbce90057e894a6b6383c466bcbc8496d753e1ac8a1983f08e56f777038a8ff``

Since these are release 1.0's files, the release 1.0 runs of A0 and A1
(``runs/signoff_release.rst``) and the GDS XOR of the two stand for them;
they were not run again.

The A1 configuration's planted faults were judged on this commit with
``signoff run signoff/dorsten_cbu_a1.toml --only faults``: 7 of 7 caught::

  PASS  faults       7 of 7 items passed, 625 s

A first attempt, before ``make a1-source`` had written the patched A1 copy
that the faults patch, ended with an error on every fault (the patches found
nothing to apply to); it was run again once the copy stood.

Not run
-------

``make signoff`` was not run as one target on this commit: its parts were
run as above, one after another and side by side.
