98b207efcc005b86b88a6e42bfce72497ac0f5853dec377ee61f3f533c181551  rtl/axil_slave.sv
ebd18183dfd3c788745398b9928491f7a4a7379940555f1164527f0f9cf0b4b3  rtl/axis_ingest.sv
bc145216b268ee737b22bb4c976b4dfd823e9409838afb8fee4fc53777dfa072  rtl/capture_buffer.sv
18eed93f20cc2aedf894221885c46120b2767785f595e413fc75a74132af4884  rtl/clock_gate.sv
4d3ff782247cb3d411bf1ab3889b7dc9390068412244502f1a71f16ecbd8615d  rtl/csr.sv
88ca02ef4fb3563f5b51ff7e6869e74f97e81d928d77bba3cd9e4ad447f5eb7d  rtl/das_adder_tree.sv
7557a61cc709f7cd4273c427b8de33ba5a238ce788c1cc3f95a74c6512839362  rtl/das_engine.sv
8e03835e91f25a4c83eabefd3aafa7ffbe030f3fb2115b76413b793541a0948c  rtl/das_read_unit.sv
ef033b80e7a6a38d20760c7aef88861f367857b2e37bb56799267a3b663584f0  rtl/depth_linearizer.sv
a89e3b4fc6eea6cd9ae6a3d7dd259268488d55656cc6aebde15c6cc176cdbf8a  rtl/image_output.sv
39b82d3527a47a21bbf7d7b0f7a7f962abf22412b4a99e77188d2c2755a5547f  rtl/lateral_tracker.sv
4158540aba7deb00817ff1bfa490251fd2b1e3eb83ffc4c837045de09ce106b7  rtl/linearizer_sqrt.sv
b8431887a1d9084066bed95bb947440f3f3152912854d097e31086f797244bb1  rtl/mbist_checker.sv
c2d4983f6e732106b9e6556437e12b694d6fdef7176a1784e4cd8be8b673c4b5  rtl/mbist_controller.sv
8500094de137ac23a3b51215ab71c8410f6775005048f1c0682217cba57d9646  rtl/reset_sync.sv
f7d1a6eb934857b45e106aec9c3c82c3cbb03e1d3315ed84d502753964f15410  rtl/saft.sv
72ce2594fbd2b7eb57fe36679723ec07a61107f98294d5a32d9740f875a64b32  rtl/saft_pkg.sv
069c999d93e9603e3de130de8119d96010f5a638a7c99bc74de77e3683fc1c1a  rtl/sram_512x32.sv
6132ac243ee8c0e1d31361e37710725e4e429a84ac7967b7447a87fc44b2ecd8  rtl/tracker_divider.sv
b41af13c3251791ecaca01ff6fb9e99321df752a8afe514295dd945870937d93  rtl/window_writer.sv
