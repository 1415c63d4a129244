// Boylebrook-NLC sizes used only by the top's own logic
package nlc_top_pkg;

  // LMS error filter: five sections, each set by four times its a
  localparam int ERROR_SECTIONS = 5;
  localparam int ERROR_A_BITS = 5;

endpackage
