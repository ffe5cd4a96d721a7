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
