90ee4ebb52ad0dd8f5fea21a2ac4c4f668ba72ee7bb6001556f865e53c3babd5  .ci/run
a04ce84b001bfe4d361d1d0ea1f1051dfdb6ef94e9407759e1e55338f18a6c16  .gitignore
780f3f2c1826cbfa2e1036dc4be1e9b15729fe96cba5f7aa6210cb45135a7aac  Makefile
1f0163498268a3359b9db6f4b0c3100b73acf54ec12537fcf952aeebf1718061  README.md
8f2c245a6630799a394efdb1b239f95a76e921fdc58dc8117566aa6a8cfaca7f  constraints/ctb_1ghz_flow.sdc
fcc33db214bddae9108df2e031199d9a798b10129a64b717fc406ca87b6242b7  constraints/ctb_1ghz_func.sdc
824d15b028bebe812c82def11b464fb6b1f7854be6cf3a02a2e1c5da62bcbf20  constraints/ctb_clocks.sdc
1ce7d38bb6c6db3fb452e8560d7abdae3a3db90fce0a28e58e38cd04f1d2e195  constraints/ctb_flow.sdc
ce5f7c9e8ac0896f2e2e6f4b9ffa05485a57270b6200b678922ab2f6a86cf01b  constraints/ctb_func.sdc
0c41bb75b25b68dfd5343b4b65f4a65b23e97eab97a6c1fd3f5dd9cff952e639  constraints/ctb_ports.sdc
2fa70015cc454cb7d9c32de1a6da75c290c97939bfb5cda932ee7517c1661e5a  constraints/ctb_shift.sdc
ee0552c42ab875f073e6ff67d81bc2525e9ff9e9fb7ed0f3034a118267639cfe  design.json
18696b1b5099ab391351adce9cf291747649f0f8a065f89f1c1cd835ec8ff3ee  designs/ctb_1ghz.json
8e8de947d75b4d50539189d1b0c1fb6eb81fbec2bf0c013650596af1804f5e91  designs/ctb_1ghz_metal1.json
7fd689ce32d8f974df8716a3c4c74608f6a2165dd7e143730c3d51ee0022de94  designs/ctb_4lane.json
f48e7ea15d09f1f70a9cf721327b0650a982e9bde707631ebd4186111b61bffb  designs/ctb_metal1.json
311b1099ca85050fc09db28784014773a1c5f89b72d837697e9cca69baad13d0  doc/ctb_1ghz_layout.png
1f233ee3e4df0f66a29dc27d1c8fd26fedea9ed1f831666706cf833cf09ac9fc  doc/ctb_4lane_layout.png
45d38542d0fb49edc0a868756c598d6fa3faa2dc74547ac6b9fe03e2e2af6fbe  doc/ctb_east_layout.png
3dd09317b2a6af999714743a2fc6fba386382643bff2422711af06106b71f055  doc/ctb_layout.png
4165e03eff586539a21ae172177d5667f7f39b72c94d47f3e5c2f5690fac9e33  doc/design_review.rst
51de0a1b79fc1f46c35cc9d19b53c043f0e6ff28ef705682f856c52d9368fab9  doc/integration.rst
4f12fc76a3c6ac63c7aa96e60fa27daa98dc2ddd85c52f883b53e222f1a56ed0  doc/interface.rst
5de4e9bc6377994a4083b23dab787b7fc6ae8a7a16d795ff2a0acc9d6de5dabb  doc/plan.rst
76352ea11b6d730d5a1784c2afcc3a1ccb87eb644591c9060dc70f1111536232  doc/verification.rst
fbd90d07d7127e5e4f593ac9bded2708c3be71cdf7b7150985f60d550e577a46  eco/metal1/1ghz.txt
50131cb90bd04a2af847b6ca3b3fc6c2b4ac0a6d31ea20e020ef3db5d158bd5f  eco/metal1/4lane.txt
325f03ed6213eb95a3f7d36534751e0426ee04964f3724a82b2c32c64f9b6c22  eco/metal1/copy_3lane_base2.sha256
c1f81f9606b486e1c110097647614109382a166b858a3c789bc43bd65f453b63  eco/metal1/ctb_metal1.patch
5241ca7995142fae70bb2c79af34909a342b3f907169d27182fcbe13d1d9d20d  eco/metal1/first.txt
5a482829400af9e7618ce981daf4f1d5d420a59d22bdeb7156fded3d88ff2971  eco/metal1/logic.txt
2efedfd7e8295a2f3e0d63a691690ef7cbb227e6860d2dd01b102b1f3ff248aa  eco/metal1/logic_1ghz.txt
e4492a171f13e7d734bb4b84b4d622736d84bc5f732d09bc3df618471466f67c  eco/metal1/logic_4lane.txt
e20d192b14cbc6ed30d9f1846e27167b4219e6fb2e33d1bb837d72dd48031146  eco/metal1/metal1.mk
e857e4865f26afa57ec0b7e3d474c9d2ba790232d3c0ea17e6a48e83503169f8  eco/metal1/mutants.mk
d05c06cfe0c7ed74ea476ff9a2f30381eba61357c57eb45bd0ba05bf980e4ee3  eco/metal1/mutants/clear_every_lane.patch
0b15c2f7ca37d04fdb182a61ea79d2e49f81a470791b036ad1eb9920052b8430  eco/metal1/mutants/clear_inverted.patch
40d5072a8b5c8073ef55252855e3d268d578d50eefc6b271e865b0cca7d6587d  eco/metal1/mutants/clear_lane_3_from_lane_0.patch
e414f57eed2cd8c37267241c719d73f260492eec40d3ad66570aff26b6719602  eco/metal1/mutants/clear_lane_3_without_taken.patch
b36a207f2bef79272e246e69b123aebe6bfa73ad5653a71ad60e1a9405a435e4  eco/metal1/mutants/clear_wins_over_error.patch
27e87bf37feecacae2e4b9ebb166524b37c5dede654b2bc49d099785852793d3  eco/metal1/mutants/clear_without_take.patch
0a6fc8b6bcca5c1f20caae1b44ad5e2386cec47c5c183a7ca333e715f350daef  eco/metal1/mutants/clear_without_taken.patch
6aa9dff34d1e2f4c4d8902b55245d5a265e1c15103880fe5b4187cab463a1828  eco/metal1/mutants/enable_without_capture.patch
d17906c694f124b228bd75919d78466ad30ad4e9594b7413160066ac163b4293  eco/metal1/mutants/enable_without_reset.patch
3c3f316283471bccce584fcb9b5abc50e14633e0373f98ae4380a9a336a5aa1d  eco/metal1/mutants/enable_without_write.patch
8f0a775556efd103c5a4bdef580d7d787a85a4f3f1db3c8690a5b66a69c1a33c  eco/metal1/mutants/held_lane_3_stuck.patch
6850f6e4ec18cc0370d6b0d5ed4f8c76febb0b82f2df80d2c072531c5058c9b4  eco/metal1/mutants/held_lanes_rotated.patch
0bbc636f8bbff236d375005f8ce21abecb73f092cb28324d0c98a0dfe48e1208  eco/metal1/mutants/held_not_inverted.patch
9726d06d80213d19549b5c5b8500ae7d06fc01f58bc2dcdad21663891ab2e8ea  eco/metal1/mutants/held_stuck.patch
7c77dc52849c79af6257fee56cbffe09975a2361af332cf7c3a7d39c57ff5389  eco/metal1/mutants/request_address_bit_0.patch
6a8b8643d68d73771b8f9b8e43f537af319110d55c64fedb5cad4d68fb9654c7  eco/metal1/mutants/request_kept_in_ring_reset.patch
e22a22994286eb3f43cf65ad36e47fe71e81fa654456095f55d5b9f1ba177a0f  eco/metal1/mutants/request_lane_3_kept_at_capture.patch
9e86ee4ecd132ae3e0e5b5b1cda39d51ee953bdfb373dcc1f78a05957334e792  eco/metal1/mutants/request_lane_3_lost.patch
dfacd02cb4b4b4ac9a45b20abbea085413b4b556a23c137a8f41582bcd6ff469  eco/metal1/mutants/request_lanes_shifted.patch
d6dfb057ed59310a6e2d334e48cdb543291eb1f44d93ce1ac7b669bdc55637e1  eco/metal1/mutants/request_never_dropped.patch
472b51d4dba415b91c3e7cf3abbea3be3514eb2a1c340d0b89de9dce56bf291b  eco/metal1/mutants/request_replaced.patch
d3d6f9ea1feea0e33de16759e4153e0369f0f2f332bc315db6f6e62a4825c0bd  eco/metal1/mutants/request_write_lost_at_capture.patch
e15854e7260e39627d204fc49cd5d4bbdf1efb0fc2a92db150443a4424ac24e6  eco/metal1/second.txt
a45cea0d20a071f2c8f629e9ae7b8273b630dfdfcf29241962dd663d0a5340e5  eco/metal1/unit/error_register_tb.sv
5c4a0a8245514e302fae16983f288b3d195698a1bc0fa8e629865d09476f9ed6  flow/config.mk
ca45938d97d64d4b9e0adb21a4068bb67243b376f1e660eaaee3baa3efa9b7e1  flow/config_1ghz.mk
1cea33feb3eee267142d74b1c26ee107bf858df3acf89f53f677af072c4ad40b  flow/config_4lane.mk
2c26606d0d70a0913deac31bc672d61c7b2794bff13b2d52c9619462582e160a  flow/config_east.mk
0b49e57cc21cb8ac284b3c58d06d2812fcb989853d0d8a2106c1d93ad72990dd  flow/eco/base2_1ghz.toml
217f0cd21b8beb76908028bb08ec7c7a64d927c86a81d95ba663782be62e3108  flow/eco/base2_4lane.toml
ee696dc43796cf4e39d9af6b7808e666cd29edb642eecee3be136ea3f2204262  flow/eco/base2_first.toml
844684eba6062e260e0d9311b93b634c8c9ed2da78c46c4600b4c4466ef2106c  flow/eco/base2_metal1_1ghz.toml
58c6f0454df898d052b4987556b70c1f97c34a890e665b521b3f6d16f8b99231  flow/eco/base2_metal1_4lane.toml
de7514483884522d9e246ccf8cb2a793a097561f1fffbc7afa2243d60c9ae823  flow/eco/base2_metal1_first.toml
215537fc3df3c7483bc18a469d3f35804d5afe0a9795a99c938c223636d89853  flow/eco/base2_metal1_second.toml
0f37922b98cf32a18411d311f45da62b44d4f35df0613dcdb48bf57525612203  flow/eco/base2_second.toml
8df59c48b9e5b736e0992bac225bb858030f884a37617df3e78c71c00a6a4a27  flow/eco/checkout.mk
02d4c565f40eecd52bcb5fc5f229c7f82344bf2474765f2210ed47101ab09f02  flow/eco/start_ctb.toml
7c8d6dab45223f774696fbe2a6d296a318e8290e0bd590ad6b652316773326ed  flow/eco/trial_metal1.txt
bc12cda4b879f9525555247ff345d80597e323769c40ba2f0673d5a3b0ad40ee  flow/floorplan.py
bf02d7635d0658872728221bf8e34d49e0d0c76903c79cdbfe2db79624c83d55  flow/pins/bin_order.txt
eb16bad34680a084df86f8a4acb2de919380e2fb178d194ad8acb7f8a9d58479  flow/pins/bin_order_4lane.txt
84d167a4a876b122721efc87cc49b83ca6eaf1f74027e8e72c71a5eefc13fd66  flow/scripts/check_place.tcl
947dba02b1b5c42f4b96dbe745b6b7a7fc35da9b93f2704a1369fdbd98698222  flow/scripts/cts_post.tcl
c43275d45977b98c280ce1356ff28fa9de9a7051c1016b90f62b7edae0fa3d12  flow/scripts/cts_pre.tcl
b7d18f57d9f290e7d51aa3aa4b9179821459fbbe9db77cdcb9a2f179e02d9220  flow/scripts/east_outline.tcl
2fd70624a194b36613c3f47c277fbc165a022aeb90311f69462d8f891da0a5c2  flow/scripts/eco_database.tcl
56aeddba2b8ff4685d762d2cca0c5244263a4546291e9e75537bfa58a094bdc5  flow/scripts/eco_route.tcl
e456b4326cd95e01a17142864e92d136751b6feb72cfd025a78de9a7faf92f56  flow/scripts/final_pre.tcl
879d9d030a05c1b27a1285175263b9ac98ef3797a6273134f61a70a5d51755ca  flow/scripts/floorplan_post.tcl
ceb6e4e84fdfa9b4f40b4ec6eb706e93633cdca922806bb9ceacf84a7bb35061  flow/scripts/floorplan_pre.tcl
6c25f56b3ed415920fe7375069e432c5ea8c867c878197c0b4199bf900cbd931  flow/scripts/hold_classes.tcl
cf17865f2c73c15ea3b8631b4babfb6317cbb6cd6e30b0c1399b8240c3aca09d  flow/scripts/macro_clocks.tcl
888618e0ab3b99b0a7f9f2d36495f6fae85cf96fb76902f88443c64386da652e  flow/scripts/macros.tcl
def33bcb61d0857ccd2c4e15e6b8fb7e15a38a639ef6e58a32ef07ba338f91bb  flow/scripts/path_classes.tcl
9384b473db9d6c6194b57c84533a332fc65c6751f83e356f336fbf92445576d2  flow/scripts/pdn.tcl
d7a2057cb2307d878fcabd17d281eda21d3d2aaa260aad994d33453fbe100828  flow/scripts/pins.tcl
c5d2dd480aec2f37a4cdbef850d4151cdb39b8f5813a0c737d94e6609b70e881  flow/scripts/report_timing.tcl
57a993c59c6aad2b69289a9a8df3b73b9dedee488a787c124305206290ba4d65  flow/scripts/revision_route.tcl
129bc57b13aff58eb61f94d9aa22a22d20e81d7ecba5e329285c3d3455b130be  flow/scripts/scan_restitch.tcl
44aaaae5d53694f935bbe4fb43bf6edec2dd7bf324f5358293bff17f01ff1f9b  flow/scripts/scan_stitch.tcl
5227ed998e5eafa100e408ec93750d99feb6aecea80f57c5ea17570145065faa  flow/scripts/scan_swap.tcl
8150fdcdffcf5d45a42c8559ecc8aee1f83f1626022d80892b5650071b50997f  flow/scripts/spares.tcl
3064c0f045fa8a9431618a784ef4fd53497169a11e4db549dd8d2213be037c43  flow/scripts/view_arcs.tcl
cdbda20c58aa499931af65bf7c3cac619f1bfee340db47fb1bdb5687d7b414ae  flow/scripts/write_def.tcl
1e094753123e397017cc64aad70edd06e721e8a5377df5ea28ebd7bd4b289d5c  flow/scripts/write_netlist.tcl
ed0466064b6824b0347ff592fdf780bb0a288612ac2fb3dc9137002e5012d296  flow/scripts/write_views.tcl
267f7be2a60911cdf0bdf96d4948eb4f3f50151768ffe26fcfaab9ae65c3a63c  model/ctb_model.py
bab53118ae62821faebddd2b20c244c48e9f9b8c97b339cfdcb95834524e9689  model/murphi/Makefile
41a7445166d11382a0f4935e362dc66b7bf0338f5f1ad637db6c13aeee26299e  model/murphi/lane_pipeline.m
0f5fb02fb788a4d6751b78bd3fe4988cab6b420b3418e9ad5cd20b449689f782  model/murphi/wavefront_messages.m
26cf5310ee68a32de7007d9ebafbe53de67dd3369541492486074567dff2d49b  models/AO22x1_ASAP7_75t_L.v
d50b2ca8e6c6cc6596514ce8e43827c3034d3ce1dbf94e29b60ba1d29bb6f3d3  models/ICGx1_ASAP7_75t_L.v
9aa36a2f62f8eaea28e3e4b409c2e6d007f9632118b58a6d931976e0333caf0e  models/TIEHIx1_ASAP7_75t_R.v
a5770fafa3470f204b41a0c1cafc80a1cada7856b821f3969da71c9065143a19  models/TIELOx1_ASAP7_75t_R.v
367dfd054a038d4352e6bddd5c6a2536de6e68eb8dd9e56793fa4ce49ec5fa61  models/ctb_bank_access.sv
096a7fecb7ef95018ae5eb4569c317d2f4e8c882387f1c5a57b3036d96aeb4d3  models/fakeram7_256x32.sv
c2417e0aabaa293a6012b439b4eda5cdc2252af7f769fb9010f76746fe35395a  models/fakeregfile_128x64.sv
9ce0c647c800412e05ae42866e49e179a8d0da018ba598a3a02f356dedead5b4  rtl/ctb.sv
aaffdfd021b6242c3387b0ad8c190ef29df1c56b27f34751edbac818b0200954  rtl/ctb_bank_xbar.sv
559c2ffd7d6dfd7e70ed69e19ec251b6d778926c619411322cb556a6fd7fea4e  rtl/ctb_bin_pack.sv
9eb244cb9aa6fc41274707370360113f5b37f27c4fcebcd8e7d44e1c66cb5600  rtl/ctb_cfg_sync.sv
30ee6940f8f7261f578899ce2410c9dce639c30f867080166c27bab07f849d2e  rtl/ctb_clock_gate.sv
425599c1e9b95d2b3e06852735d9ac9a31cdf8f6ecf1c63f320632ced8f9f07f  rtl/ctb_context.sv
cb132d339b0933986914e9b3fa81cfa68097b2071f9a444f0864cbbc4391e4f8  rtl/ctb_intra_bin.sv
513a3dbb9b5b6993f36541ac97dddebd5cb868733620bdb91fe89e005aae5561  rtl/ctb_lane.sv
4083c9e70bea97c7bfa5e144a41565e579e9da101186b1d66b56025e152ce782  rtl/ctb_line_buffer.sv
fba8ef6e65ef1b92ee0bdf86cb9b7eba9e8353611d77fc942053f045ef5ad91b  rtl/ctb_mpm.sv
f26563a789f01e315b0390214ca42bd05172c1038094a2b515ef7e4439a1a0b6  rtl/ctb_pkg.sv
fe365e8461e1a50b55d9a3de70189025948603cc19ab3fe02ff41bf3500ef215  rtl/ctb_queue.sv
e19734d0f4b446d95391808489169578ff2c7e92085d3220e3da342ee2e37776  rtl/ctb_reset_sync.sv
45e8eb0a1b772a305f4c63c91a332fb9fbd2eea7967f3fed6a6b41f3d444026e  rtl/ctb_revision_cell.sv
804c8dcbe555f185259e5cc0d366c792dd0be3c6bc7d739b335d8865f83448de  rtl/ctb_ring_node.sv
82da6fb6ac3ba0f57128cf3adf592dc58c95f9bc0a2d5fcbe8f74e5c8d3076ef  rtl/ctb_split_bin.sv
999ef89e8a7acf426084138dda2737856bb5e34a871282f97b8974e59f479a65  rtl/ctb_sram_128x64.sv
46b7608b9b5cb700f18824a89db225b5db37bd697e608ca67b118e0bb17b6da2  rtl/ctb_sram_256x32.sv
ac7d960749cee60597400a805c76b4341e5b0155a2d9a20547e74326eea9d608  rtl/ctb_sync.sv
d811c2fab5767256d393bfef03e025574bd356a8fa8438338780db7423e54f1a  rtl/ctb_walker.sv
77cb33a46095b2b5a944aaa94ab2c4090587fc250493b6c4f2a65e34ab76b8e8  rtl/ctb_wavefront.sv
897e2e771b0e3c05ba53b5d31ac4398f8d83073afb2fbc4e0e0ef4f698549b76  runs/r01_first_layout.rst
d85dc19cdb60da887c998e2ff1201273cdc646b8a07e14e059e8da9a507c558f  runs/r02_clock_leaves.rst
71d1775c1a00b52cda74a9017e2956236e088a51971e04f09774e7d7f0f1d6f5  runs/r03_power_grid.rst
c18fe9f7282dbbfeded2a3d0bdda9e05b11ab2e372dba0f4b89a7d5a0b4b8dbd  runs/r04_clock_slew.rst
b27f9c853bf85a68e906d2bb5b5d5ca964f9e007f7b12e699686b314a459b0fa  runs/r05_signoff.rst
b2903fd1a9a51b724daf7e28b440f415ca577670589e8d6c2e78d34381646caf  runs/r06_east_first.rst
fb5106d1ae65f8d75d3641af4f889f1c89888c5e2a823b1a1d0007774ea83fe5  runs/r07_signoff_both.rst
689c937c67a01d57f075ca9219eb5da1ff18ab1989ca64dc46f4b451e5c29cf3  runs/r08_release.rst
da1379e42d90f39ebd79569fda9d2c77c433097650792a352e2cdd78855c4c56  runs/r09_grade_closure.rst
ade52c81b8b12274b4336b66f9e2af8ee0fe105e43d8adad6e9be4144cc11ff0  runs/r10_signoff_three.rst
fd870d2c9ee1ff067bf42654e8cf212ec8577919d8f12eaa0081dca9da466cf0  runs/r11_signoff_release.rst
8fa47041daae6905357a7146bcba0ee48c3fd89929c5bd888d9d340516d4df0a  runs/r12_power_release_1_1.rst
95037b674d757e4ecaa2d38bda0dfb184261cc286bf9a58d915947ca7458e8bf  runs/r13_release_1_2_closure.rst
2a7332c2b195fdd81c81b89b9f762100a0d04f280332c15faf5b42f2822c31c8  runs/r14_signoff_release_1_2.rst
e9290920864c8597c7d51493d101297747bff857c6f9d38e8ac587ce8d221700  runs/r15_four_lane_first.rst
da1bfb574e91b387ff718625690017594da0db2bbb096db2f051519dfb266c0f  runs/r16_signoff_release_1_3.rst
4d3c604d7ba752564cdd83531020c173bfe24634280d2588ff373812fcd052ae  runs/r17_release_1_4_layouts.rst
020df04acd187e52d016974d1a318d3d23d8ce4f12f1e4deb7af24ca888b3b3f  runs/r18_signoff_release_1_4.rst
5a9b737f05c5b6050d039d3f6f53a800e34f7242f2647c7ae599ca8bfae2b1f1  runs/r19_metal_revision_1.rst
e23434e94e5eb3492e603a062467ce3f903b16c73af79a08f7e28e0922af9d30  runs/r20_signoff_release_1_5.rst
5bdfc7fcfaa3292781b89885b9274c840f93666d506d86744ba8135bf98a345c  runs/r21_metal_revision_1_grade_four_lanes.rst
a4ff06c4cd59bdb82909e63901153b41efa6c85cf04d18ebba12f3a0d9ee7282  runs/r22_signoff_release_1_6_candidate.rst
3a18d405c2e012f5710ff254a457a8adfffed536d9973f732e854c533e7183c8  runs/r23_base_revision_2.rst
8abb274ad41fe0c68e9cfdbce8a072ed6c227fcea6bf7c4389cd06c34f5b20c6  runs/r24_base_revision_2_signoff.rst
055afb8bd8403bcffedae482f37dedc4f8342f23fe472c1c3c6d8bd5ed68fd3c  runs/r25_metal_revision_1_base_revision_2.rst
17aecfc944f29aeb13391f0a1eebb44a74ce8b5dcca42beb9a772724043c4f0e  runs/r26_signoff_eight_configurations.rst
bc6c55fc9a374834a169745d4a3437a895767f398f2bf56c6023d1ce48930cf5  runs/runs.csv
efe3dbacb3897f191b91d1bafdfb1164e2801ca0dfd8205936f2ac660d9397c9  runs/signoff.csv
f034c3de1f9a654cec03f3d901bdc814b3590600b92e4e685363fdb76b2e6fbc  scripts/ci.sh
5c84fc1cc61239547c95095004cd2b17d37cd74c4e50c1c9a75754afa60a318d  scripts/clock_tree.tcl
41084b95a3eadf04c319166488d7fc70890b013342c46f7ac38353ccba7bf6d7  scripts/compare_views.py
202a993f9928dcae7be0e293ae13a32e1a74cd63569ff139d5f3a0565eee1e18  scripts/def_pins.py
787f054727e8d047bb416612f1bc6386a3ad7a235e6071f57e470069f9ea6afb  scripts/eco_def.py
59bc7786f7112c4e019f5271c6c3a97ab8c90acef096b6e030e2d7acab42ba9c  scripts/eco_digest.py
2d410bdd02ba285489705d0a10821c5e4150f8eafed9c4f62ca0ccce4b9d10de  scripts/eco_paths.tcl
1a961b488751a7471be18f5f8d4c9088333a527925bd7533862ac1fbf4885df0  scripts/eco_spares.py
9a384c2279fa86d5c0309d1a8563a84419fa597db35541bb24ef63146c2684ca  scripts/eco_splice.py
66dd98048ed9eb21d56aff30f83f3525599e49de402b0b0087134c1629a51069  scripts/layout_figures.py
e479feccf41809222e5b0662f05f31edbb07151f1b11d96dc47db0fb36f6ee8a  scripts/layout_picture.tcl
29c6be9543e8567ac8c7bca9516cd41317e7feab3b0c203e4b551b6e63260506  scripts/lef_equal.py
48f709bc9141d2befee33fa9214d8cc8d906c3e26101a031e53b950b2ea2fc0b  scripts/net_layers.py
a52bf747a635ded8108687993b556b19557558345de62b0984831ddd6ca08d3f  scripts/pin_compare.py
d4e213d9e8fb66123ad8c30930ad28752d416694af9e0088e22182011f31a5bb  scripts/power_parts.py
8d22f59b006bf71b66061fa2078dc0169329b155245910eacb5aec40a50b602b  scripts/reset_xcheck.sv
0ca5ecb1d1b36d52120e60047884f216c1177cacf398b2c4df0edea5b64a4354  scripts/scan_shift.py
45a465148a1038611876dcbd57d2cf5cb7184f6ecd49acd1325fece705b38f74  scripts/scan_tb.sv.in
1c970365c7f443e5885434b3b9ba4b72d439fc80b56fd6c53874c538374c4b8e  scripts/signoff.sh
7867b58290b3cd25669e953d3cd297d956cc25a98e21e55e3b5e6d8e1903fa0d  scripts/spare_figures.py
4f501ef0972376e4d170eae463053cde5f1a8cbb04f428549594659ae092cb5b  scripts/steps.sh
a39f52f180e18337ef3843f199222b6e825fb715f04c436f86f5f13e8b5fb64a  signoff/ctb.limits.toml
0f7731f1b222d88327caad3a640a7bb85531b8dd7c089fbb14f289181735107b  signoff/ctb.toml
b471fd4e940db6e078d00fde40af75242ee31ee8bce5a3ad3484474a8d0f32af  signoff/ctb_1ghz.limits.toml
735ae12245f649dbd2464a4cc8b8ea6b4fb2f4c7968e988a67f8b3111c312ca1  signoff/ctb_1ghz.toml
eb30dd3209e139277caab4df5888bd23eeff8584701e8760bdb863531e3e8c20  signoff/ctb_1ghz_metal1.toml
b59d7b6c68839291ab9631854b9819893afa17d7e1f4dfb72da8b9115ba3906a  signoff/ctb_4lane.limits.toml
9b6e19ade09dad1d94d21ddb1193e0735ca9531689cc9ec3edfcca56f6105d06  signoff/ctb_4lane.toml
9df24f6f56816e4abd1e3b00625e6407dc59e311b4aa9415cd2ed7cb5c5c0cbe  signoff/ctb_4lane_metal1.toml
a0cfd149919175525b58224f3f95a8b3ef4a08b57aa6002e9bdf5bb4aa358058  signoff/ctb_common.limits.toml
dd3073aba61adbc182d367412d0c4f88667cad6d98c99bdb72b9564d8fc3c192  signoff/ctb_design.toml
e06f78e77ab6b92457887665df3a72d77c998a855da5a308b455bb772ac19974  signoff/ctb_east.toml
49dced795912ffd34c183f08dc10a2e0e635a7f8b4d0fd3c5484651f9f9f731e  signoff/ctb_east_metal1.toml
f864e519b59b55400f21f1e9a583d02cc1b8632ae102580010b25db660d7901d  signoff/ctb_eco_trial.toml
4804605c36d3c07a99b5c9418c209d3f1c9c8a976919fce77da578084c14efca  signoff/ctb_lanes3.toml
309dcfcba25371f5da1f73c06c360cbd40a798a97fecac0a00fc226b35742a6d  signoff/ctb_lanes4.toml
cce041d3ae98a68dc7b4b2ad9dcdab5afa08800fa18b086b46da979a8fb2b12a  signoff/ctb_metal1.toml
a83f79bac2fb5970b2038ecec54cef95ae54bb95862254e15b931f74c5d4c09d  signoff/ctb_modes.toml
512508be49805cc10d550d57315ee1cde3c8daee0a37f937c5e94dde9501c8d9  signoff/pending
c656ab81c5bf0dc1a9c1cbad57faad8293fcbe53ea32a3d670510a42d8d71040  tb/ctb_tb.sv
1bb19230b18241a03bfb31bbbc75bd1cbf9627eabb7d1f1488fd59ff932ea774  tests/cases/banks/bins.hex
a855d945bc044babb2c5334adf67f2a342f91aea16334f0f6e92c05bff71a51d  tests/cases/banks/records.hex
2cdde209720c3f2393429972489798aeb7afb1255287deb5d38b4093fd07ad5f  tests/cases/banks/script.hex
e9ca8dec878496ebda739f07794d0dbe671c1775e86e4164b96727aad0688070  tests/cases/banks_4lane/bins.hex
3f18989d04d748c18e8a8da49fbd04c7edc13fc4da0f0c7213058e785874fe35  tests/cases/banks_4lane/records.hex
2a2791ad334fd20505f4399109bef1d00cad7ccbb667fbe06a7129934af69186  tests/cases/banks_4lane/script.hex
c3953de111531b691e091e1e1012efd2d7139beb48b32fd972e70dfc965396a4  tests/cases/boundaries/bins.hex
328851a0ee498664c1f18249a3c2269a897b4353ca1f33c034bb232cef40de8d  tests/cases/boundaries/records.hex
920c17ec3050a0fdf4f90eba9feee34f4d88756f70f7bd503393ad98124b4353  tests/cases/boundaries/script.hex
cbd5e94896c8cf11c1918b57154899c43ccab731b568408389a8ca9bbea820b0  tests/cases/boundaries_4lane/bins.hex
f9cd4d5928a20e23beda30674ffb582b2c1d4339b9201f2c7ea7b4fab2b1a138  tests/cases/boundaries_4lane/records.hex
664cf8bddc303940f3e9bcaab01f17f193663dd187bf47583be0ce0ec016b59a  tests/cases/boundaries_4lane/script.hex
267ba1d855294ca1d8649ec60f3acd59d2a437509fe2ee82f7a662d5742d54b4  tests/cases/commit_after_error/bins.hex
579fc0146eb76abee321c39fe13fa5024bd4f931098e8ca3a69850567e09920c  tests/cases/commit_after_error/records.hex
9699d62e7b07fd9e382e50316cfd3e2b7320005aff638c4d8e9c40256490829d  tests/cases/commit_after_error/script.hex
83c2af3c210c2088ce0f9e140ed97f9f2022ceb74ff4fb76ccf6272e0563a720  tests/cases/commit_after_error_4lane/bins.hex
4336a0a241b757948d30a0aea7fa13cc7d9bc9b7f14e65de1b4cc9bfd1ae1320  tests/cases/commit_after_error_4lane/records.hex
60bf7e574103a40f8e886dea839a359f87ad4199d5d580c9144105ed4da3e90e  tests/cases/commit_after_error_4lane/script.hex
b24530b2338e51322e6a4cd96fd374c0a60ebe7f7838bdac8a0d01cf1daeb8a0  tests/cases/commit_timing/bins.hex
446f43762da414c39e41db3c0ca3f00b74afe8793c9bc93e01e3f91f2476c080  tests/cases/commit_timing/records.hex
8f4b62c0a87c75d9915d08a2e3fd79d9fdc7796b04e1e74da44682ee26932535  tests/cases/commit_timing/script.hex
7fbf64405f9afafdf170da6e8a9b2fdf68c3a2e1d875f8784f396724df880273  tests/cases/commit_timing_4lane/bins.hex
0cb1ddf5646cab697cc67f33debdaa4e96140ba13b9a13ad146628fab5a627e5  tests/cases/commit_timing_4lane/records.hex
cfcc1729cf7cae524b98724f89a50a7dbb76cc65e4f332dcef58606b1ab6e18f  tests/cases/commit_timing_4lane/script.hex
62b3a5c780beacb04fa007c76deffb2126f553636838776a3c5cbfcee6e2ac6e  tests/cases/config_change/bins.hex
7a2af104559bc41bbd6cc607092dd97ff611f644520508b7fe8f46a8220872ce  tests/cases/config_change/records.hex
a8e1afa179ea1ae28524e2d6d874238e08aeb43e072cca138145d8b28c52ecc5  tests/cases/config_change/script.hex
d1f09930df461d15006992a070984d8e62a8772769dd01121631969ff8066767  tests/cases/config_change_4lane/bins.hex
ceb230250188d5d85b49d67edc1aeda99024d1bde3868f2be34a616a668dce79  tests/cases/config_change_4lane/records.hex
b6bb1e6c7888a2688c2091694e49e469ea7fdcd63c23c13736b72f456c1af58a  tests/cases/config_change_4lane/script.hex
f9e9e5de02cdd2dc6f7f780070e202d89e56a65a32723b1380b4c18883500d80  tests/cases/contexts/bins.hex
696815591866569a831cfcefe66cbce3ad519f54b2a08c1c0ec37b04423865a2  tests/cases/contexts/records.hex
0f4a795b5f856c8f8bc518bf961ea600d777afdecb4deb07ea1530e519eb1071  tests/cases/contexts/script.hex
fff6f2cec40e4cd9e569cbe2c274c0866b29ca54ee5965e345873aae6c80d294  tests/cases/contexts_4lane/bins.hex
b96b9bec1cf4d16b34c204d0374385f1b35cb32c075417f052bc1702e6594455  tests/cases/contexts_4lane/records.hex
7599d119a2a71938d1d884b63b346a2bf17aff93294f20bd6d98c080d519f225  tests/cases/contexts_4lane/script.hex
25f5388e2f017111dbce3c3a5dee3c91e36bc5fd57cd122fbc0b7f72ecba64c9  tests/cases/core_reset/bins.hex
b91be9854f4e30618b99d77f347fdbc2a839bd40dbac8517d301bc63f2560e28  tests/cases/core_reset/records.hex
ba9c8851902d2ff9e31b5e99cd450fae207b33ddf9f51d8500c72d817d550f84  tests/cases/core_reset/script.hex
f593418e5de8dde8c07a268b3fde2f1a49976a4e7fc7170671687e7fad0a36ad  tests/cases/core_reset_4lane/bins.hex
160e975828966c0c6a0652606c531a6cd3f9b33cd8cffcfe1dfd03a4cb1798d2  tests/cases/core_reset_4lane/records.hex
91847e111c9256d72306aed891edd5f03355b010c1330e4d9220e3ec63e7335b  tests/cases/core_reset_4lane/script.hex
c498954eb1125fec1e8553368f27f340df1c2d1f906b910f18f1c8218b38e2ad  tests/cases/errors/bins.hex
0cfc945e754832c5c714a3c0cd52466c01156f9d909a25daae36054b6fc1e7b3  tests/cases/errors/records.hex
ab4015e823401b2d7e0acc1a219242baee61ba7e1a53c7ea44048239b98cd355  tests/cases/errors/script.hex
cc800f5092c679ed8c221f7db878c69347d83f5ef571816e08ee4e32286f65ce  tests/cases/errors_4lane/bins.hex
af34d88d1147476c7f88479148cd3b073a696b5c7e90d9eb7719f7c451572af0  tests/cases/errors_4lane/records.hex
c5c305def0af873de0743ee5dc46cf17d5534e1a1a550c6829af5a73c0ae892b  tests/cases/errors_4lane/script.hex
ad305480374dfb3f6e4a743fec68610a7435c1d380898a9ea18de41002777645  tests/cases/errors_clear/bins.hex
93327f7a6beb4b22b7bfdb0137b37b4b94b44f55b99fe4d3a019599181c7dbec  tests/cases/errors_clear/records.hex
160533220ce8a8b6f2de11be872b7cf51e81586804a0862c2e60db1af7921746  tests/cases/errors_clear/script.hex
e5f180cd6fc01dd6eebd026724b8ffa307efd666d873c03aa8eecee8a5492a69  tests/cases/errors_write_rev0/bins.hex
bf4076e8083f09f18013eec6674298be7bb93f735bb4c9190881280ca253267e  tests/cases/errors_write_rev0/records.hex
2c4b70c642b7931a149044f2409f0d341f7bde7e4817b28f72a98b6e64de2933  tests/cases/errors_write_rev0/script.hex
ecd35f8c7ad4382a4e827cef6b7b367d2e6de40a1e72961fa84958c67b00735c  tests/cases/latency/bins.hex
e1ab054684a74baab673c15f3b79c712b89bd11dec217bc541bb3eb1a6ee321d  tests/cases/latency/records.hex
8ea3646ef928d129ec9e90362cf6dd38f5c8d374fee43d0ead84bce86e313915  tests/cases/latency/script.hex
6a92cb212800cd03410e7c82391c49e622bc5b471e7ca62503025c7191c01577  tests/cases/latency_4lane/bins.hex
aea9470f5acc821214b4474bc9692a9e773b3076c5bfe506bb50039b294876a5  tests/cases/latency_4lane/records.hex
91d3709e3affd445a33ff0b95443758e5afa399a3a6f67ca3999354765f577aa  tests/cases/latency_4lane/script.hex
78c8cb93b65a46fc3db11f2b6b7c669822f8977b46b462074c3728b2e6b62f53  tests/cases/one_cu/bins.hex
1501b7b7fe3420bb7b59ac0adaa4a3faac257e362b30949f370c6107e5620d0a  tests/cases/one_cu/records.hex
507ad5583a2de382c50278ebc092999be5c27e2c1da3b7028a6c4df4891fb1a8  tests/cases/one_cu/script.hex
0daf12506bffdfcd551293db4d189bf6a79e35ded3e7622de86591c3c31a567b  tests/cases/one_cu_4lane/bins.hex
6ec3f69c2465ed63776c18af66a4639af3978805802c427f3aedb6dd81c1d61f  tests/cases/one_cu_4lane/records.hex
276d168ceb5d827db4691a7fd1134d3650d29aa38d459bdeea353bc598d3ead8  tests/cases/one_cu_4lane/script.hex
7bb43a03bb477d707ca01ca0f46b376fddb44584b3ff854d4d75d27c1629b3c3  tests/cases/pins/first.def
9b0221515c18d1a95652ad4df0b86c98aba44944761f524951e766bb24fc35b8  tests/cases/pins/run_cases.py
ae6d552d0d8bfcf51e665c2a496b203f04370840d17df66dc05a6652c5133705  tests/cases/pins/second.def
9944b15e13df88d242248c69f22f41c1281c1c370099809d521f6db01657cfc0  tests/cases/pins_same/first.def
89dc38b050e5d341f38d568d0b6ae519354dd6b742265d9cfe2ad9307b4c9fbf  tests/cases/pins_same/run_cases.py
a6a1d928baf0757da71c22f0f08acf29e143d851b2b3421673da79cc1f4823b3  tests/cases/pins_same/second.def
5f6934911bacb548455adc1fbc2b3d5b54900a6b811ee31020dd8aa3551a9f53  tests/cases/random/bins.hex
6d32b6f26eb58de449e267933ef64f3f770fd72105f2a004e45f7fc3cd9c5913  tests/cases/random/records.hex
a5d0469246d8963a9a8b9b04af8b2b9bfa1c1122988e11eda87e78714b2ec6a8  tests/cases/random/script.hex
d82919cb4c2051374aecbabffad32d36bcd6ab31501f7e3d3321ec452d3ea4e7  tests/cases/random_4lane/bins.hex
410d59aab002b13831b5b2f75d06a7452968dddd5ee95277c9015d46918ca29b  tests/cases/random_4lane/records.hex
fa4bc646cdc1daf3677099004b61d0c828de0041d06438421afb04cc9d2ad281  tests/cases/random_4lane/script.hex
f0e3ee1fdb7391e9ce5534bababa9c52b42f09a8381e064856ac3fd0f41d0edd  tests/cases/ring_reset/bins.hex
6273cdcba4b8c1b536855635fa7e6312fd2c2ead324dd31ec42d7b8a209ed9b9  tests/cases/ring_reset/records.hex
7bea3188fe22abab7e192449057cfb43fddfd54fc0dfd39d45e6096cb9fdf33c  tests/cases/ring_reset/script.hex
025151f071afdb40b3d57ac4811355c726f83d549041228e0f8c409a192063e3  tests/cases/ring_reset_4lane/bins.hex
4296aef6498e1cb455c8b938d6f8e69a365c228621e1136c6c212d1ad2222405  tests/cases/ring_reset_4lane/records.hex
63f9de16391d348551a5fe2b32d59a383dabc9d08dde0f1724c036b2edf01b2d  tests/cases/ring_reset_4lane/script.hex
48c071cf3d05dca975ccb0967255bf1126f345e40be58b81adc549191eb6086d  tests/cases/ring_reset_base3_rev0/bins.hex
793b1e969a23736cfddeb538f6d9e8a2ffd911e1d56728e58e66fd830ea6e17f  tests/cases/ring_reset_base3_rev0/records.hex
fc2b0be0d5bba8fe7e325c766d7044750a124219f35451b5157b4ce25776ce2a  tests/cases/ring_reset_base3_rev0/script.hex
b194184af777f4353a4d482e1bd6683fdcee3e27d31bfc46c53abf442025ef11  tests/cases/ring_reset_base3_rev0_4lane/bins.hex
060d572bfbba2f97c1eff799e2b534daeaa214b9956278e1f4be472808c521a0  tests/cases/ring_reset_base3_rev0_4lane/records.hex
f50379b7be87965bc9935d7e0d1de93bfb5e999f97e9e3d5315c1351f824460a  tests/cases/ring_reset_base3_rev0_4lane/script.hex
3df22134a271b27ac497ed4b4ffcae745f00b9c6b12babc169a04787abf18487  tests/cases/ring_reset_base3_rev1/bins.hex
5f82ede7906d40f869b98a47ea9cecceea8eeb54da6df750e54caee5a88acbb1  tests/cases/ring_reset_base3_rev1/records.hex
269e420c5679375341291715c8466c8b7f01ae5e5e309358cc0dac729b317f42  tests/cases/ring_reset_base3_rev1/script.hex
f0cbe7239afb70cc3b05bb726eb8a70edb13f323f5d3c01bbe29e8e7ab9f2ce4  tests/cases/ring_reset_base3_rev1_4lane/bins.hex
e1cde7b3877ff2fb152ce3b06befbcc7c6d109fe3bc0da2582f9580b26ee0ad5  tests/cases/ring_reset_base3_rev1_4lane/records.hex
363c02edac6955f5ac0d43a96cc0a3e68458380a9d673e36393f1eeb1161695d  tests/cases/ring_reset_base3_rev1_4lane/script.hex
c7f0363f66dff0fb57a292383f81e8aa0609ff5e8934bbb59c6eee71b16d114d  tests/cases/ring_reset_rev0/bins.hex
0999324a8c1f13f877ae237bd47161ffe997c5c6c7ef1a7d265aaca3a6733aa1  tests/cases/ring_reset_rev0/records.hex
f95d4cb1c3448bf90306ed6b14b5c41b652f6b7f68cb0eb0d81df10951270ed8  tests/cases/ring_reset_rev0/script.hex
85753dc6fdb88617ffd104fa73abe99bab67f0ad181111acbee57d2ba3c76e48  tests/cases/ring_reset_rev0_4lane/bins.hex
b9120a5b52b38c9455067019a5f1f2258c4c3cc8823465dbc8e8acc24c2b5e9c  tests/cases/ring_reset_rev0_4lane/records.hex
9bd58ddd4e89d29ddfa7859f5230bcc12f8ffa73495161abe0f48418b79b0621  tests/cases/ring_reset_rev0_4lane/script.hex
cdabb43edf9d0fc569017419402f3067f66d0bbbe544b21e8db993da58b29467  tests/cases/ring_reset_rev1/bins.hex
b9d19140fd0af6bbd04e54958ec5d603d7efe99103fe545fc4c66042d843c5ae  tests/cases/ring_reset_rev1/records.hex
3d7c3356e40c6801db5d7c4b95f035d3ad370119961e5ce5d1d27b9801ed24a1  tests/cases/ring_reset_rev1/script.hex
88f19fc65183c42d7999f2f581098985a84f6a61f791f521894ef5d12070f54c  tests/cases/spares_used/use_spares.py
7cae191ec231c9f44a4deadad23ced43b79096e493ceff761b3595d2581a5a97  tests/cases/stalls/bins.hex
9a4648bd1ffca6481a02d5acb8e8a43ca003317a365093fc404740726a7d7626  tests/cases/stalls/records.hex
6a8cbbc15740b0fc43406f4ed9e1c708e28705d83e6b205d1e93a05c9aedaa2a  tests/cases/stalls/script.hex
c7984e5f86878b141e37cecbeeab07f163e30e6273165ee42ba02f2136a27f39  tests/cases/stalls_4lane/bins.hex
b284f4b14b48de981e6137b6cbaeef4e8671d2a8ce4b14fd6a10d47f5726966a  tests/cases/stalls_4lane/records.hex
e67a2a2086d3cc4c69a207b679e50f4cee2154f11aa2cf4505c1413e3a1a6b89  tests/cases/stalls_4lane/script.hex
ea98b4e76a6b260b263542977c362de877400b5b2329fc8e4140daf4befbeace  tests/cases/wider_above/bins.hex
193458bdabc3aa028f3477a33e6ad30e34a019547712fa0220bebc8c60bcc968  tests/cases/wider_above/records.hex
a256e5a82f1b725a861e5a36b817054eb0d639ebbb9c15ff0eac96face4cf33e  tests/cases/wider_above/script.hex
b3cb305f5a88bb17952cabd2fe1538e5f1aa35fce80bc0a6ddbe45543639e3ba  tests/cases/wider_above_4lane/bins.hex
e329e08c7c5911e195e227dd90d3f4504db1b600deb31f8dbbb910fb1e06da97  tests/cases/wider_above_4lane/records.hex
17994bb61337c35508828360ecd9318de5f219817572ae188762716afdf1ee7e  tests/cases/wider_above_4lane/script.hex
7105b2a641e1b856d56a7fca1430e18e041665e299c09667817f20bddf4e1345  tests/cases/workload/bins.hex
fa0e09686701cf550095759b35defeaf2cc0bb3ebd915bdcd62a44e7d3e8700f  tests/cases/workload/records.hex
a6254fda2196e25beaa15b8ac79ca1cd8e83fc379b19c9576bda93681aeada66  tests/cases/workload/script.hex
fd598a03e182fd3ee82f2f0ecfb38e8bf051ed5cd3bfb0fb5993503c93b7b410  tests/cases/workload_4lane/bins.hex
0a5050c27a515b6115dbcd05d1115a4e6a74e72f24376971b97f14533f42f226  tests/cases/workload_4lane/records.hex
70e9e76d65a8dfc79a77eea304da086084d782f8a35d5c2d02670d2670052289  tests/cases/workload_4lane/script.hex
81d2382a08f797a8e397df1fe2d4046a3897474b32957e73ef02a849cc73ba4a  tests/faults/add_shape.py
807ecc0c849c14d1ee7a9a7244dc54b39fbcc31226757a894d31be26f20c15ed  tests/faults/bank_clock_ungated.patch
a61d8d585a3f5c464e3da116af51104c8de2220107970bbd482a83cfc06b2bf0  tests/faults/move_cell.py
3e9f1d498efafaca432cb8b5456a2b1135d9f976c1fc5f9b281c65333aa52180  tests/faults/move_pin.py
45a8098b3207c09565693112f51ce8e8a4fcb329ee43fceb06e5b3aa34a66633  tests/faults/queue_read_clock_free.patch
6fe12a122623044540444de0980c2f3999fe0c4189efa913e79d7d11cacbbf12  tests/fixtures/release_1.1/1ghz_pins.def
f8c9b9320c9a4d86cac9151dd03bf70f067f9f984c61f167f35c7f5ef788dfdd  tests/fixtures/release_1.1/east_pins.def
d2dfcd4e8e881090f3a6aeabccd428c511727048012d2086ee66740bcb3d69e3  tests/fixtures/release_1.1/first_pins.def
35762646d21ca53a781d4d6d59ec36758703467e0bc775162c8cfc4b8d2353d2  tools/README.rst
cdc711458c30e1f82696f24539fb1162b57d91484e6d1e06177504b81ec78935  tools/bench.mk
46ad48cb99e8398c6bd522071d0e921278392402a19d387247e3c201852c0ed9  tools/eco.mk
1a0906d752391224f68cd6c186e35c5d70d81bd9e4a5764260f822d2bf98412d  tools/eqcheck.yml
bf7773626be9c5c9d2b71202fc7afcafd6f4db3cd9abbb9d9faa20823e62ef2e  tools/scan.mk
631ed9ef89c81601f18953f645e981a0a11a6944589ca85a3fcaee4d843c8697  tools/synth.tcl
c88cb6e5d76a7298741c29243f85c3a55914348a8c3b0753cd0addaa10083faa  tools/tools.mk
741834d057fbe6a08a4e97cd3c6bdac833a9c9f55ba1d1b9eb6f07c21b903589  tools/views.mk
40dbeafa0391dde21bf19215da68e038b659c15e96634824f904763b4744ac1d  views/1ghz/ctb.lef
ff3c81bf0e07aa074c0fa8138567b8f3d4470e78e06551a23e6729a627fa2b73  views/1ghz/ctb_FF.lib
8072e7cc6ed3b7ce3cc807a94c53eb0059bb2cd69ad636ad0d9885acb99a6d20  views/1ghz/ctb_SS.lib
83ab84180198f12ce950d47a17e9c5326a0fd2afe4e48645714475f2e4579972  views/1ghz/ctb_TT.lib
9cdafd31e2a0a9ceca00ce4d765385766abfda3054e5447afc2da230de33d78e  views/1ghz/spare_clock_leaves.txt
006e50f3c62453545368f73dc5cc2e191c053b3e98a8a315f1dfa7c367171269  views/1ghz/spare_clusters.txt
a75d769dd0381ee68504258705662bcc62508342d1e7720b1cae154450ab7dc8  views/1ghz_metal1/ctb.lef
4ab2944eaec55cf4278f11c30ae2c49c6786782852cd98b97820b9774e561f3f  views/1ghz_metal1/ctb_FF.lib
6252140a7ec6ac641d98bef07c872b6a7976af487f086ebd91713f5fc45e3556  views/1ghz_metal1/ctb_SS.lib
8e5381193286d95f235204c37fcaf02763c25dd6b6d1c9ed434f2589d65d9d30  views/1ghz_metal1/ctb_TT.lib
fdd05081692537b18af1ab99317fbe341ee9fe0e78af1159e5786f46d261f3c3  views/1ghz_metal1/spare_clock_leaves.txt
38a95bf01340327f5a818b9f0da040e388fcfd6cb5964b42af4419ee06ba8d70  views/1ghz_metal1/spare_clusters.txt
07a64122e8996af98f7eca566ad75f50ff14873f37906cd3d713482a95307ace  views/4lane/ctb.lef
80d68a81c98cc564392af765dd8eb89b66f3cacb7ad04c6688482255d8936900  views/4lane/ctb_FF.lib
8b5923e9d62f8f88878d99972e7d0242da834b508d12343cd81c7aef2bdbbb38  views/4lane/ctb_SS.lib
294e27f2be96b578323161707924834fa8092bca2988bfb6ef0efcc89fbb74d1  views/4lane/ctb_TT.lib
3e47344522cf2b97a572103bcacbc55f286a577869735b9c5659b71109aa2da9  views/4lane/ctb_pins.def
674820551030724626abbf72370b22985345f6badcdb2c6275838fc3dbca1aa4  views/4lane/spare_clock_leaves.txt
b27e9e9146da74c5b0996bdf2fcdc057d464654358edf7de9c8b27cc72d68556  views/4lane/spare_clusters.txt
ef8ece0750fb87fc5d227be6caa1002ac98f83a75da5c16135006fc20c5b0a12  views/4lane_metal1/ctb.lef
54d14caf3e8d3f8a2d797d0b5f321050b7fc1e0b1d208d9cdd811e1de145c928  views/4lane_metal1/ctb_FF.lib
7e2e0ca1cb70fd282cdcc1468e14bcbebf19e06f1e947f9c9a39db930621d850  views/4lane_metal1/ctb_SS.lib
6d2151abcc5811326860ce009727cf8d205a8b2a367f4ab3da639254fa93a1a2  views/4lane_metal1/ctb_TT.lib
678de68e0c7e399b37b8a0910082a22f56bfc3b862ca72b5405a08faedd296c1  views/4lane_metal1/spare_clock_leaves.txt
0e4afa1fa83e3976ed4f345e8c957971450876c56290fddfb5efc7318b63ba26  views/4lane_metal1/spare_clusters.txt
94e57df7d1f53a5326171ee02b9024f2d95ea7366d35ce031b8d48d46f864fd7  views/east/ctb.lef
2b638db2a9d4c5c88f938bf26ca0a5aa71512fa9ffdc3ef27eae5a31d09410d5  views/east/ctb_FF.lib
ed95c3e5e060b8aef31bc4b57c98f20e0c6acdb151f4970a92a69fdb8fd3d7c4  views/east/ctb_SS.lib
54e2a0fd0016ce9fe74f5b31db0ef30d564cb30caf86b65dbfda0757d897ff67  views/east/ctb_TT.lib
37b681d3ec53b013aca1e876bca66c25c4cb628b32205766865a6a2c413c2f0a  views/east/spare_clock_leaves.txt
fa8b9efac1ab6e6da65d6637d0ad7e17da974dfd670f1d8a27a25eaa0f8ef107  views/east/spare_clusters.txt
0e00775eac8d3fb668fa13704b2b8508596c67ba1bdb56b71cee1be6725084f5  views/east_metal1/ctb.lef
63c6a00a6d4bb536fd47e79b3a925af876159eafc97ce04ae357f5c255c68ae0  views/east_metal1/ctb_FF.lib
f7fd1382991cdd4a206144bdf5c255e9848a58abefed3180b416e2b1395ac837  views/east_metal1/ctb_SS.lib
f17ebbe006b2bf111cf6de18bfa552ff4bc044c81c80b4df0bde6dc0a4e86f75  views/east_metal1/ctb_TT.lib
c7378f591e08652cebc5ff28d92e66aebd0360e23fb8c87c53f6ed981485f1c2  views/east_metal1/spare_clock_leaves.txt
ab40058434b5463809797333459dc9d28d2fcc544ab62424d1ce5d1ea2bdf1b2  views/east_metal1/spare_clusters.txt
ed0164bfc0a987dbc1d27aba17a8bfabab307e28e66b120427ab682f7c5cc020  views/first/ctb.lef
1bd6630573e3924425fe661b8139f358ca08911f737e423e7db8f70f080a1648  views/first/ctb_FF.lib
ed1b7d02bf3914025f664239a75854fa4d68c7da11983aecc2107ec5334c6384  views/first/ctb_SS.lib
12093326e4d281d230adbf17fba31b35a555e31448f3dcc4b65d96152ae6f05d  views/first/ctb_TT.lib
0fb63415bc035d485bafa492abed9ae9039be696101771f006718ba20d759f4f  views/first/spare_clock_leaves.txt
006e50f3c62453545368f73dc5cc2e191c053b3e98a8a315f1dfa7c367171269  views/first/spare_clusters.txt
aa25a6d5a4b5c838e67645317ff9998405408db34dc8e971f3cd802b5870ad25  views/metal1/ctb.lef
a036fd7e007320d74f8eb81a2fd5f845bc8445fafbd68ced53dde4ff3c63961f  views/metal1/ctb_FF.lib
cb422ec247279020b89665e24282a4168d96691cca727d0293b693adeda14936  views/metal1/ctb_SS.lib
6c4feb4dcce1f728d99da0f21afbef44d1d6dcd29c9bf87ea16910182a0fc197  views/metal1/ctb_TT.lib
3146894af4941c2fcfcd86d2c26fbfda2dc5d4e531f318bf08ff15bf2217ddf9  views/metal1/spare_clock_leaves.txt
34f53efec4f28b5051727a72da0a3955f6b1d9b3d6abbf86c24e0089cf587a85  views/metal1/spare_clusters.txt
