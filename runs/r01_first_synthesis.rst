r01: first synthesis
====================

The first synthesis of the full design at ``SESSIONS`` = 16, with the slow-corner library, the
SRAM views, the technology and cell LEFs, registers kept under their RTL names, and mux4 barred.
The design description did not yet list the five buffer manager submodules
(``buffer_page_pool``, ``buffer_receive``, ``buffer_lists``, ``buffer_release``,
``buffer_page_free``), so this run and the later ones read them in addition to its file list.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r01, crossings bounded
   * - cells
     - 24,191
     - 24,147
   * - registers
     - 6,956
     - 6,956
   * - area with macros (um2)
     - 2,940,730
     - 2,939,004
   * - standard-cell area (um2)
     - 282,998
     - 281,271
   * - clk_core by the layout estimate
     - missed by 0.59 ns
     - met, 0.04 ns to spare

The first run timed the release FIFO words as a synchronous path: synthesis named the path from
``u_emu_link.u_release_fifo.g_entry[2].entry_data[21]`` to ``u_emu_link.u_release_fifo.read_data[21]``
as its latest. The crossings had no bounds yet. We added one bound per crossing (Gray pointers, FIFO words,
link and APB handshakes, held APB data, the response, reset indications), each a
``set_max_delay`` of one core period without clock latency and a hold false path. The second
build met the clock; its latest path is now inside the buffer manager
(``u_lists.event_pop_pointer[0]`` to ``u_page_pool.free_pages[7]``, 39 cells deep).

Cells per session
-----------------

The package fixes ``SESSIONS`` as a local parameter, so it cannot be set from the command line,
and we built one size only. A measurement build that kept ``session_table`` and ``buffer_lists``
as modules gave 4,471 and 4,229 cells (58,755 and 55,172 um2). Of their registers, 74 a session
sit in the session table and about 57 a session in the buffer lists. The slope is therefore about
400 to 550 cells and 6,000 to 7,100 um2 a session, before scan. Placement added 19% to the cell
count of this netlist (port buffers, repair, the scan enable tree; r03), so about 36,000 placed
cells need 30,000 synthesized ones, that is 28 to 32 sessions.

Not checked
-----------

The size slope rests on one build and the module split, not on a second synthesis at another
``SESSIONS``. Synthesis times setup only and its slack is an estimate of the layout.
