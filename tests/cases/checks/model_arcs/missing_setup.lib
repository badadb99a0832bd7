/* good.lib with the setup arc of scan_en taken out, as a model written
   with scan_en's setup false-pathed has it. */
library (small_block) {
  time_unit : "1ps";
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("small_block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
      }
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("data[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
      pin("data[2]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
      }
    }
  }
}
