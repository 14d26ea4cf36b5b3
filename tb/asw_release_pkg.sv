// Release number that the testbench expects to read at REVISION: major in [7:4], minor in [3:0].
// It stands apart from the testbench, so that a release that changes only the number changes this file alone.
package asw_release_pkg;
  localparam logic [7:0] RELEASE_NUMBER = 8'h17;
endpackage
