Stage inputs of the released layouts
====================================

``make check-release-inputs`` holds A0's stage inputs to release 1.0's
checksums (``flow/release_inputs.sha256``, 56 files), and A1's further ones
(``flow/release_inputs_a1.sha256``, 16 files) and B0's
(``flow/release_inputs_b0.sha256``, 14 files) to those of their layouts with
the mend of the AHB-Lite slave's outputs in reset. CI runs it on every
landing. The rest of this record gives the check as first written, when one
list held every file that the A0 and A1 stages read, from synthesis to GDS
(69 files: RTL, constraints, floorplan settings, the stage scripts and their
make includes, the late-change patches), to release 1.0's checksums, so that
release 1.0's databases of A0 and A1 stayed buildable exactly as released
while revision B0 was laid out in the same checkout.

The list was written by ``make release-inputs-list`` once the tree stage's
script became a make variable (``CTS_SCRIPT``, with ``CTS_SOURCES`` and
``CTS_ENV``), so that B0 can name a tree script of its own. That change keeps
every A0 stage stamp as it was: ``make final`` in the A0 build folder redid
only the GDS, whose stamp holds ``flow/layout.mk``, and the GDS came out with
release 1.0's checksum ``6f9007d2…``. A0's final DEF kept ``e67e4053…`` and
A1's final DEF ``211af038…``.

The check was seen to fail once on an edited input. With one space added at
the end of a line of ``flow/cts.tcl``::

  release inputs: 69 files against flow/release_inputs.sha256
  sha256sum --check --strict --quiet flow/release_inputs.sha256
  flow/cts.tcl: FAILED
  sha256sum: WARNING: 1 computed checksum did NOT match
  make: *** [flow/release.mk:19: check-release-inputs] Error 1

With the file restored it passed again.

What it does not cover: a file that a future edit makes the A0 or A1 stages
read for the first time is not in the list, and the kit's own files
(Liberty, LEF, GDS) and the tools' versions are outside the repository.
The tools' versions are part of every stage's stamp instead.

B0's stage inputs
-----------------

Revision C0 is laid out from B0's flow, so B0's own stage inputs are held too:
``make check-release-inputs`` then also checked the 10 files that B0's stages read
beyond A0's and A1's (``flow/b0.mk``, B0's tree stage scripts, its flow
constraints, A0's flow clock means and B0's layout tool hooks) against
``flow/release_inputs_b0.sha256``, written by ``make release-inputs-list-b0``
at release 1.2's layout (``git diff e3a1e90`` then showed none of them changed since).
C0's stages that differ from B0's are files of their own (``flow/c0.mk``,
``flow/c0_cts.tcl``, C0's constraints).

The B0 part was seen to fail once on an edited input. With one space added at
the end of the first line of ``flow/b0_band.tcl``::

  release inputs: 10 files of B0 against flow/release_inputs_b0.sha256
  sha256sum --check --strict --quiet flow/release_inputs_b0.sha256
  flow/b0_band.tcl: FAILED
  sha256sum: WARNING: 1 computed checksum did NOT match
  make: *** [flow/release.mk:29: check-release-inputs] Error 1

With the file restored it passed again.
