bff5c9c895b44240a5471b13eff6809cfce7fa7542a70687e08d23439d17dcb2  axil_slave.sv
1ba540a5552c9927ec57df8ae0a73d7a34be73a0fad27d166acc228742c95a9f  axis_ingest.sv
005f20aff20285506d46b6c3935dd8ecfd6e3d63a04caaeff597358a11d4c456  capture_buffer.sv
18eed93f20cc2aedf894221885c46120b2767785f595e413fc75a74132af4884  clock_gate.sv
a789c6effceb7bdcfcd03c13c3515d18793255a8c2eecfd30b24549e1c516be7  csr.sv
88ca02ef4fb3563f5b51ff7e6869e74f97e81d928d77bba3cd9e4ad447f5eb7d  das_adder_tree.sv
7557a61cc709f7cd4273c427b8de33ba5a238ce788c1cc3f95a74c6512839362  das_engine.sv
801ee5ef3ff4e0210f25d12040952414c6227cf2a3dbdcf79e22d51d8b7ffb66  das_read_unit.sv
e1054feead87aa81b92237c6930c9afa17223044d8d3a1f2fed21aa2de12a9f7  depth_linearizer.sv
f3670023cd66ce87290abaa9f181fe361ed7776c92c183e73a4829678bb90122  image_output.sv
fd71c794ccfb1d30fb49441ba388fd0f6d5b975a6f299ac6e7b7723a2ba0bae6  lateral_tracker.sv
4158540aba7deb00817ff1bfa490251fd2b1e3eb83ffc4c837045de09ce106b7  linearizer_sqrt.sv
ae068fcd9601e9eaf20b763753eb2ba1fa874e0d98287f24dc8b127cdda907f3  mbist_checker.sv
dbb1931fe0d2696414b74c58c9c709b64fe966323c19076588dd2c3742501c74  mbist_controller.sv
8500094de137ac23a3b51215ab71c8410f6775005048f1c0682217cba57d9646  reset_sync.sv
78a01adb75ba37b73bed95f967280f753a8799163545c29c017e5a604e8d4719  saft.sv
7df9b3a64ca29babe82c764508cc5def3ebe0ab256cf1e35de266223b5cc6ebc  saft_pkg.sv
7562aaec2634fe691fcf3fc793291e3765b05c6f2b079c6fcb57bf44bfb04fad  sram_512x32.sv
d6112caef8531c7aa9403984deae9f90812f114a2652490748c2a6ceaab638fd  tracker_divider.sv
349a5433d24ebc7ca1e579e4601b2dd36afca1c3c672acac71d51093ca02b1f7  window_writer.sv
