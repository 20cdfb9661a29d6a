Release 1.0
===========

Release 1.0 is commit a16b9ab. Its RTL, constraints, flow, ECO stage and view scripts are the ones that the
runs below used. Later commits add run records, the pending list of the ECO revision and documents only.

Release run of the base
-----------------------

Run release-1 is ``make signoff-base SIGNOFF_FLAGS="--release -j 6"`` on a fresh clone of commit a16b9ab, with
the build folder a link to an empty folder. It rebuilt the layout from the RTL, which came out equal to the
layout of whole-3, and ran every sign-off check under the release bars, then the project's own checks.

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS carvel_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those of whole-3 in ``runs/signoff.csv``: setup +0.152 ns, hold
+0.098 ns, 255.9 mW, 156,821 placed cells, IR drop 0.092%. The report marks the run as a release.

The project's own checks then passed in the same clone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make four-state``
     - 3 passed, 0 failed
   * - ``make scan-check``
     - 32 chains passed
   * - ``make clock-report``
     - PASS at the slow and fast corners
   * - ``make route-check``
     - PASS, 0 router violations
   * - ``make equiv``
     - equivalent (exit 0)
   * - ``make cell-breakdown``
     - 156,821 standard cells without fill, 3.103 mm2

The ECO revision
----------------

The ECO configuration was not run with ``--release``. Its layout equals the base's, since no ECO round gained
worst slack, and its misses at 6.250 ns stand in ``signoff/pending`` (runs eco-06 and eco-07), which a release
does not allow. ``make eco`` and ``make views`` ran in the working build folder with the ECO and view scripts of commit
a16b9ab, on the same base layout: the ECO kept round 0, and the views of both revisions were written.

After release 1.0
-----------------

The ECO stage changed after release 1.0: commit 206c6e3 added the recovery round and rounds that go on while
the TNS falls, and commit bbd3dd8 the engine list and the putting back of cells whose pins a move shut in.
``make eco`` then keeps five rounds (eco-11), and sign-off's slack, frozen and goals checks on that layout
(eco-12) read setup -0.094 ns on 51 ends with recovery met. The base's RTL, constraints and flow are those of
release 1.0.

Run whole-4, ``make signoff SIGNOFF_FLAGS="--record"`` on a fresh clone of commit 20d566c, rebuilt both
revisions, signed the base off again with figures equal to whole-3's, ran the whole ECO configuration on the
new ECO layout (SIGNOFF FAIL, with setup open as listed and the record check failed on its stale pending row), the own checks of both, and the views. No release run was made of
these commits, so they are in no release yet. The next release needs ``signoff run ... --release`` for both
configurations on a fresh clone of a commit that holds whole-4's record, and the ECO's run will fail there
while its setup miss stands in ``signoff/pending``, since a release allows no open item.

Release 1.1 (commit 4f1fc80, runs release-2 and release-2 ECO) followed: see `Release 1.1 <release_1_1.rst>`_.
