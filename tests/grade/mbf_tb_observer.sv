// The observer inside the top-level testbench, which stays as it is
bind mbf_tb mbf_handshake_observer observer (
  .clk         (clk),
  .clk_evt     (clk_evt),
  .rst_n       (rst_n),
  .rst_evt_n   (rst_evt_n),
  .evt_trigger (evt_trigger)
);
