Runs
====

Each row is one run of the flow that decided something. Timing is setup at
SS and hold at FF unless a column says otherwise; "ideal" means before the
clock tree. Area is the cell area placed in the core, without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um^2)
   * - synth-rows (ROWS 8)
     - b66ca2c
     - synthesis
     - -1 (estimate)
     -
     -
     -
     -
     - 29,379 (synthesis estimate)
   * - synth-rows (ROWS 4)
     - ef23ddf
     - synthesis
     - -45 (estimate)
     -
     -
     -
     -
     - 28,569 (synthesis estimate)
   * - place-first
     - 97b496d
     - detail placement
     - 0 (ideal, worst path +53.6)
     - 0
     - +16.2 (SS, ideal)
     - 0.099 (placement density)
     - not run
     - 31,698 with macros' share of rows (56%)

Records
-------

- synth-rows.rst: the first synthesis and the choice of ROWS.
- place-first.rst: the first placement on the designed floorplan.
