Rebuild in another folder
=========================

The top's synthesis had given 7,435 cells in one checkout and 7,463 in a
checkout in another folder. To find out whether the folder was the cause,
both levels were built from clones in folders of different path length,
each with ``build`` linked to a folder of its own, on 4 threads
(``THREADS=4``). Clones a and b hold commit ``1b9ba3b``. Clones x and y hold
it with this record's change to ``tools/README.rst``, which is read by no
build step.

.. list-table:: Clones
   :header-rows: 1
   :widths: 8 50 42

   * - Clone
     - Checkout
     - Build folder
   * - a
     - ``/var/cache/riomar/pathtest/a``
     - ``/var/cache/riomar/pathtest/ba``
   * - b
     - ``/var/cache/riomar/pathtest/a-much-longer-folder-name-for-the-second-clone/b``
     - ``/var/cache/riomar/pathtest/build-of-the-second-clone-with-a-longer-name``
   * - x
     - ``/var/cache/riomar/pathtest/x``
     - ``/var/cache/riomar/pathtest/bx``
   * - y
     - ``/var/cache/riomar/pathtest/clones-with-a-much-longer-folder-name-for-the-release-check/y``
     - ``/var/cache/riomar/pathtest/build-of-the-long-clone-y-in-another-folder``

Cause
-----

Synthesis is given the absolute paths of the sources, the constraints and
its outputs, but no result keeps them. No netlist, DEF, SDC, timing view,
abstract or report of either level holds the path of its checkout or build
folder, and only the logs differ in it. The top was also synthesized by
hand in clone a with paths relative to the checkout, and again with
``TMPDIR`` in a folder of 82 characters. Both netlists matched the one
from make byte for byte.

The top's count follows the partition's slow timing view. The signed-off
partition was synthesized on 8 threads (14,806 cells). With its view, the
top has 7,435 cells in clones a and b, and its netlist is byte-identical to
the signed-off top netlist, although it was synthesized here on 4 threads.
A partition built on 4 threads has 14,758 cells, and the view of its
routed layout gives the top 7,463 cells and 3,517,148.3 um2 in every
clone. These are the figures of the checkout in another folder, whose
build ran on 4 threads. The synthesis lines are kept in
``tools/logs/build-path-01.txt``.

.. list-table:: Top cells by partition view
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Partition view
     - Partition cells
     - Top, clones a and b
     - Top, clones x and y
     - Top netlists equal
   * - Signed-off, routed, 8 threads
     - 14,806
     - 7,435
     - not run
     - yes, and equal to the signed-off one
   * - Routed, 4 threads
     - 14,758
     - 7,463
     - 7,463
     - yes, in all four clones
   * - Global-routed, 4 threads (``TOP_PART_VIEWS=build/riomar_eps/part_views``)
     - 14,758
     - 7,461
     - 7,461
     - yes, in all four clones

Fix
---

Nothing in the build depends on the folder, so the Makefile, the flow and
``tools/`` are unchanged. ``tools/README.rst`` now gives the cause under
``THREADS``. Every recorded layout was built on 8 threads, and the
partition's synthesis alone already differs on 4, so a rebuild that is to
reproduce them must run with the default ``THREADS=8``.

Comparison
----------

Clones x and y were built in this order, each command in one clone and
then the other::

    make THREADS=4 place-eps_part
    make THREADS=4 TOP_PART_VIEWS=build/riomar_eps/part_views place-riomar_eps
    make THREADS=4 views-eps_part
    make THREADS=4 place-riomar_eps

After the second and the fourth command every file of the two build
folders but the logs was compared with ``sha256sum``. Of 119 files, 117
were identical after the second command, and 150 of 156 after the fourth.
Every database (``.odb``) and every DEF was identical.

.. list-table:: Files compared between clones x and y
   :header-rows: 1
   :widths: 55 25 20

   * - File
     - SHA-256, first 16 digits
     - Result
   * - ``eps_part/synth.v``
     - ``c81dcb399995933f``
     - identical
   * - ``eps_part/placed.def``
     - ``d1eab51755e20a92``
     - identical
   * - ``eps_part/placed.v``
     - ``51a9cb07a01e9104``
     - identical
   * - ``eps_part/final.def``
     - ``c801bba42ab00726``
     - identical
   * - ``eps_part/final.v``
     - ``5c357b58c1d23022``
     - identical
   * - ``eps_part/views/eps_part.lef``
     - ``7a0af9a5013de456``
     - identical
   * - ``eps_part/views/eps_part_slow.lib``
     - ``0e2377a7475e2cb8``
     - identical (typ and fast too)
   * - ``riomar_eps/part_views/eps_part_slow.lib``
     - ``99ff4687e8bb124f``
     - identical (typ, fast and the LEF too)
   * - ``riomar_eps/synth.v``, global-routed views
     - ``d6e544215cec54d1``
     - identical
   * - ``riomar_eps/placed.def``, global-routed views
     - ``d3fe236526dbb7c8``
     - identical
   * - ``riomar_eps/placed.v``, global-routed views
     - ``025cf3b102d3b10a``
     - identical
   * - ``riomar_eps/synth.v``, routed views
     - ``097f38b5a4564094``
     - identical
   * - ``riomar_eps/placed.def``, routed views
     - ``bf6bd5710da90f82``
     - identical
   * - ``riomar_eps/placed.v``, routed views
     - ``99d8fffcf7130bde``
     - identical
   * - ``*/synth_reports/results.rpt``
     -
     - run time and peak memory only
   * - ``eps_part/final.gds``, ``eps_part/views/eps_part.gds``, and the flow's
       ``6_1_merged.gds`` and ``6_final.gds``
     -
     - dates only

Each of the GDS files differs in 840 bytes. With the dates of its library
and structure headers blanked (210 records), each stream hashes alike in
clones x and y, as the partition's final GDS did in clones a and b. The
top's netlist from the routed views and the partition's placed DEF also
hash alike in clones a, b, x and y. Clone a was built once more with the
first two commands and with ``TMPDIR`` in the long folder, and every file
but the two ``results.rpt`` matched clone x.

Not checked
-----------

No run used 8 threads, because runs on this machine are held to 4. Folder
independence is therefore shown on 4 threads only, and the top's netlist is
shown equal on 4 and 8 threads for the signed-off view alone. The top was
not built past placement in this comparison, and no sign-off was run.
Every clone had ``build`` as a link, and no environment variable but
``TMPDIR`` was varied.

``make ci`` and the routed flow both write ``build/riomar_eps/synth.v``.
Make rebuilds it only when the views that it is asked for are newer than
the netlist, so the netlist in the build folder can come from the other
set of views. In clone x, after the fourth command, make took the routed
views' netlist (7,463 cells) as up to date for the global-routed views.
