Hand-off package
================

Run 10 gathers the hand-off package from the layouts of commit 606ec54, rebuilt
by ``make egt_tile-final egt_top-final`` from a copy of the build of run 08.

Cause
-----

The copy left ``final.odb`` newer than ``final.gds`` at both levels, so make
streamed both GDS files again. The DEF of each level was the one that runs 06
and 08 had read (``5ec7a22060cd`` for the tile, ``325fca270213`` for the top),
but neither GDS matched the hash that its run had recorded. The files differed
in 1,952 bytes of the tile's 36 MB, all in the date fields of the library and
cell headers, which the GDS writer fills with the time of writing. A hand-off
check on hashes, and sign-off's own levels check, would fail after every
restream of an unchanged layout.

Fix
---

``scripts/stream_gds.py`` writes the GDS without timestamps. Two streams of the
tile's DEF, one after touching ``final.odb``, then gave the same file
(``18323296e1fd``). The layout is unchanged, but no earlier run has read the new
bytes, so the tile was signed off again (run 10) and the top needs a whole run
before its package can be gathered.

Report lines
------------

Run 10, ``signoff run signoff/egt_tile.toml`` on cores 6 and 7::

  PASS  slack        75 of 75 items passed, 1620 s
  PASS  ir           2 of 2 items passed, 1976 s
  PASS  drc          3 of 3 items passed, 3035 s
  PASS  mutants      2 of 2 items passed, 3190 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=2.8993 period_ns=0.941 setup_slack_ns=0.029818 hold_slack_ns=0.010074
  SIGNOFF PASS egt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``scripts/handoff.py`` with the folders of runs 06 and 08, whose GDS files
predate the fix::

  FAIL egt_tile/egt_tile.gds: build/egt_tile/final.gds differs from the file that sign-off saw
  FAIL egt_top/egt_top.gds: build/egt_top/final.gds differs from the file that sign-off saw
  handoff: 2 faults, the package is not fit to hand over

``make handoff`` with no run in ``build/signoff/egt_top``::

  FAIL egt_top: no sign-off run in build/signoff/egt_top; run make signoff

``make handoff HANDOFF_LEVELS=egt_tile``, then a byte appended to a copied
constraint file and ``make handoff-check``::

  handoff: 16 files in build/handoff, each the one that sign-off judged
  FAIL egt_tile/egt_tile_func.sdc: differs from the manifest
  FAIL egt_tile/egt_tile_func.sdc: differs from the file that sign-off saw (build/egt_tile/views/egt_tile_func.sdc)
  handoff: 2 faults, the package is not fit to hand over

Checks on the final netlists
----------------------------

The netlists are those that sign-off wrote: the tile's from run 10 and the
top's from ``signoff run signoff/egt_top.toml --only placement``, whose
``final.v`` equals that of run 08.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - BIST through the TAP (``tools/xcheck.sh ... +bist``)
     - PASS: 5,042 core cycles from the first TAP step to the read that shows
       done, the march 2,560 cycles at the pins of all twelve SRAMs; runs cut
       short by ``trst_n`` and ``core_rst_n`` stop the accesses within 3 and 0
       core cycles and leave the status at 0
   * - the same with one stuck cell in cluster table 2
     - PASS: done 1, fail 1, ``fail_by_sram`` ``010000000000``
   * - the same with the stuck cell expected in lane 5 but absent
     - FAIL, as intended: ``fail 0 fail_by_sram 000000000000, expected
       000000100000`` (on the RTL)
   * - scan shift with the traced definitions (``tests/scan/run.sh final``)
     - PASS: 36 chains, longest 1,311 flops, 2,335 bits checked, 0 wrong
       (595 s)
   * - the same with chain 7's length raised by one in a copy of the
       definitions
     - FAIL, as intended: 37 bits wrong on chain 7

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tile GDS, restreamed from the same DEF
     - a new SHA-256 every stream
     - ``18323296e1fd`` on every stream
   * - BIST, first TAP step to done
     - 5,690 core cycles, status polled every 16 ``tck`` cycles
     - 5,042, one read after a 70-cycle wait
   * - chain definitions
     - traced from the placed layouts
     - traced from the final DEFs that sign-off read, with ports, lockup
       counts and joins

Not run
-------

No whole sign-off of the top was run on the GDS streamed without timestamps,
so the package of both levels has not been gathered. The top's netlist for
the BIST and scan runs came from ``signoff run --only placement``, which wrote
the same ``final.v`` as run 08.
