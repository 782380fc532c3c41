/* A timing model whose clock pin has no insertion arcs: scripts/lib_table.py must stop on it. */
library (npml_no_arcs) {
  cell ("npml") {
    pin("clk") {
      direction : input;
      clock : true;
    }
  }
}
