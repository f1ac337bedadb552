  // directed tests of the engine, the AXI port and the register block
  `include "mxu_tb_directed_engine.svh"
  `include "mxu_tb_directed_axi.svh"
  `include "mxu_tb_directed_csr.svh"

  task automatic run_directed(input string name);
    bit found;
    directed_engine(name, found);
    if (!found)
      directed_axi(name, found);
    if (!found)
      directed_csr(name, found);
    if (!found)
      fail($sformatf("no test named %s", name));
  endtask
