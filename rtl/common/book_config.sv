package book_config;

  // lanes and banks per partition, chosen from the first synthesis
  localparam int LANES = 3;

endpackage
