library ("sky130_fd_sc_hd__tt_025C_1v80") {
    /* expect: library-name:bad_cells */
    /* expect: bad-cell:clkbuf_1 */
    /* expect: missing-cell:dlygate4sd3_1 */
    time_unit : "1ns";
    cell ("sky130_fd_sc_hd__buf_1") {
        area : 3.7536;
    }
    cell (sky130_fd_sc_hd__clkbuf_1) { area : 3.7536; }
}
