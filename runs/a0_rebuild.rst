A0 rebuilt from its commit
==========================

Revision A0 is frozen at the layout scripts of commit ``2824e91``, and the
whole sign-off run that froze it was made on a clean checkout of ``b5919be``,
whose layout scripts are the same. The respin's frozen check and its GDS XOR
start from A0's final database and GDS, so make must give them again, byte
for byte, from the committed files.

Three builds were made with ``make final`` at 4 threads (8 in the late
stages, pinned in ``flow/layout.mk``):

* ``build/dorsten_cbu`` in the working checkout at ``2824e91``;
* the build of the whole sign-off run, in a clean clone of ``b5919be`` with
  an empty build folder of its own;
* a trial build (t3 in ``runs/cts_gate_placement.rst``) from a copy of the
  same scripts in another folder.

All three gave the same files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final.odb``
     - ``5e15a3000ce5993d621b05a387bbce0b8f3a13d868956da46ed2be94d0cb339c``
   * - ``final.def``
     - ``e67e4053f15ef29274f563d4cd6da38f181e80f65aab55080930268189f9bbcb``
   * - ``final.v``
     - ``2b47717147da1b62759962966bc93ce2386e94184c41f033f5dbed63633e2a14``
   * - ``final.gds``
     - ``6f9007d2ba8eecf9a71697092780bcbe9dab8bcf9436b859a91e2098416d7527``

The GDS is written without time stamps since ``bcdee6e``; before that its
header held the time of the merge. Builds at another thread count were not
compared, and are not expected to match.

A1's final files
----------------

Revision A1's final files from ``make a1`` at the same pinned thread counts
are the same in the build of the release clone of ``f05a25f`` (release 1.0)
and in the build folder of the working checkout, whose A1 stage inputs equal
release 1.0's:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final.odb``
     - ``2db5ab05ae317c5afe5f3f221e14b47a29c786774a5b287d79100082219f76a5``
   * - ``final.def``
     - ``211af0385aea3e9d67b3c789414edc8fb8cfe72d31400d9beea46975a32b471b``
   * - ``final.v``
     - ``f55c1f82e01cf5509429e4bb04cedd5581eaf5e2bdb5700f1a74ea76dd3e8ca7``
   * - ``final.gds``
     - ``ddbce90057e894a6b6383c466bcbc8496d753e1ac8a1983f08e56f777038a8ff``

``make check-release-inputs`` holds the files that A0's stages read to
release 1.0's checksums, and A1's further ones to those of A1's layout with
the mend of the AHB-Lite slave's outputs in reset
(``runs/release_inputs_check.rst``).
