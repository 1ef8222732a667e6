/* A block model whose clocked output has a delay table and no
   transition table: the Liberty edge reader (eco/port_slew/lib_edges.py)
   must reject it. */
library (bad_model) {
  cell (fea) {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("tx_out_data[0]") {
      direction : output;
      capacitance : 14.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("15.0, 30.0");
          values("400.0, 450.0");
        }
      }
    }
  }
}
