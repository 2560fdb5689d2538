38beb29cf93b3c9f4570bed7fbcfadc91e176387bf9ae81af75cad9cc5941dd4  .ci/run
a04ce84b001bfe4d361d1d0ea1f1051dfdb6ef94e9407759e1e55338f18a6c16  .gitignore
93fa4b9395fc17bc8306bc68c4ca121579e019588d1b1ca0f442f47915c02087  Makefile
e051567a3eba4fc6e50cc6d28a2d1dc32482a3cf1098882a0d99fb15d1004f18  README.md
8f2c245a6630799a394efdb1b239f95a76e921fdc58dc8117566aa6a8cfaca7f  constraints/ctb_1ghz_flow.sdc
fcc33db214bddae9108df2e031199d9a798b10129a64b717fc406ca87b6242b7  constraints/ctb_1ghz_func.sdc
824d15b028bebe812c82def11b464fb6b1f7854be6cf3a02a2e1c5da62bcbf20  constraints/ctb_clocks.sdc
1ce7d38bb6c6db3fb452e8560d7abdae3a3db90fce0a28e58e38cd04f1d2e195  constraints/ctb_flow.sdc
ce5f7c9e8ac0896f2e2e6f4b9ffa05485a57270b6200b678922ab2f6a86cf01b  constraints/ctb_func.sdc
0c41bb75b25b68dfd5343b4b65f4a65b23e97eab97a6c1fd3f5dd9cff952e639  constraints/ctb_ports.sdc
2fa70015cc454cb7d9c32de1a6da75c290c97939bfb5cda932ee7517c1661e5a  constraints/ctb_shift.sdc
2d54ef2b09a29c8e9a74c256faa1a60fe72b26645775bcdb6450f64261c31a30  design.json
ed5210e4a03575e3f3d366518639c1950236b738046783125ac83ac55ce5e974  designs/ctb_1ghz.json
2b2613cea3a10f718c44025a02516e80888dbc1eef37e7afa4547c13e4104253  designs/ctb_4lane.json
e8861045b7abf658572acec030a45f909576bd03b8694f41f3b4702f3bddaa75  designs/ctb_metal1.json
83645ec753f73c28623f512a3df0bcca1a0eba60ee2fb22bad0110a4dd2eac6c  doc/ctb_1ghz_layout.png
4fba133cdff36e95fe1c138977dc48ba52a68568c80e50cd40049d7c0f09544f  doc/ctb_4lane_layout.png
db97c27fdeefed6e40da3699860ca8d9d475bb20eaa2f7bcc1ed2ea1d72efdfd  doc/ctb_east_layout.png
0cda20ae84be9410af45f72b3a99f7cabbc1a043d0e0c068cf6b4562332238be  doc/ctb_layout.png
c3a4bf0ccac6da394524ad913c0dc72826ae279b1b20b9d6ddfc0fe46909538b  doc/design_review.rst
bc98f183ed4f31215de24128cfabd5c45a27b353d52c00db2ff91815d183576d  doc/integration.rst
96cc9c93c57629e70fd1308d56fe792fd42289cd933cde26582d2429720d7934  doc/interface.rst
c64cf351fa7ec258fd234f72f8472f9b928df2bf80f1d630c9dc7c55e0e6ea2f  doc/plan.rst
18e0366ecc6e99102ae73cca12876a75d9e7d1873e10388992eacca2f4506df2  doc/verification.rst
8917bc8d4939298625b040e9f6f7f984b2fdd51acc4f12f71e90c10890b3123b  flow/config.mk
ca45938d97d64d4b9e0adb21a4068bb67243b376f1e660eaaee3baa3efa9b7e1  flow/config_1ghz.mk
1cea33feb3eee267142d74b1c26ee107bf858df3acf89f53f677af072c4ad40b  flow/config_4lane.mk
2c26606d0d70a0913deac31bc672d61c7b2794bff13b2d52c9619462582e160a  flow/config_east.mk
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
324f759f58f2de317d3f1dc0da13b7ad92aedf97d45c5c8b7d2374c737dfbda9  flow/scripts/eco_route.tcl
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
129bc57b13aff58eb61f94d9aa22a22d20e81d7ecba5e329285c3d3455b130be  flow/scripts/scan_restitch.tcl
44aaaae5d53694f935bbe4fb43bf6edec2dd7bf324f5358293bff17f01ff1f9b  flow/scripts/scan_stitch.tcl
5227ed998e5eafa100e408ec93750d99feb6aecea80f57c5ea17570145065faa  flow/scripts/scan_swap.tcl
8150fdcdffcf5d45a42c8559ecc8aee1f83f1626022d80892b5650071b50997f  flow/scripts/spares.tcl
3f10066a5fce8e6b00526eb5b36407bd5248308ea0ffa63de66408d43fac8226  flow/scripts/view_arcs.tcl
cdbda20c58aa499931af65bf7c3cac619f1bfee340db47fb1bdb5687d7b414ae  flow/scripts/write_def.tcl
1e094753123e397017cc64aad70edd06e721e8a5377df5ea28ebd7bd4b289d5c  flow/scripts/write_netlist.tcl
59b9ab5d6f44fc51eb0da5e1d9a5508fe636300d84dc077e3f09fd3a9df98afd  flow/scripts/write_views.tcl
386c3fc2dabd61dd5ef3a4f004a1f09b82acf4302fceda769a961b2199c4ef8b  model/ctb_model.py
419250ec0cec8effb069517eece8dbb975e397687a2d19fbd537778d4321b837  model/murphi/Makefile
41a7445166d11382a0f4935e362dc66b7bf0338f5f1ad637db6c13aeee26299e  model/murphi/lane_pipeline.m
0123495dcb98f3c37ad5d621ed84f7a1372790e4c91a6e4365b710ff820e6cfb  model/murphi/wavefront_messages.m
26cf5310ee68a32de7007d9ebafbe53de67dd3369541492486074567dff2d49b  models/AO22x1_ASAP7_75t_L.v
d50b2ca8e6c6cc6596514ce8e43827c3034d3ce1dbf94e29b60ba1d29bb6f3d3  models/ICGx1_ASAP7_75t_L.v
9aa36a2f62f8eaea28e3e4b409c2e6d007f9632118b58a6d931976e0333caf0e  models/TIEHIx1_ASAP7_75t_R.v
a5770fafa3470f204b41a0c1cafc80a1cada7856b821f3969da71c9065143a19  models/TIELOx1_ASAP7_75t_R.v
367dfd054a038d4352e6bddd5c6a2536de6e68eb8dd9e56793fa4ce49ec5fa61  models/ctb_bank_access.sv
096a7fecb7ef95018ae5eb4569c317d2f4e8c882387f1c5a57b3036d96aeb4d3  models/fakeram7_256x32.sv
c2417e0aabaa293a6012b439b4eda5cdc2252af7f769fb9010f76746fe35395a  models/fakeregfile_128x64.sv
d146693201f2e6677143adf6a4459627c5e74469eb0fb3ca5bea23773f7ae67b  rtl/ctb.sv
aaffdfd021b6242c3387b0ad8c190ef29df1c56b27f34751edbac818b0200954  rtl/ctb_bank_xbar.sv
559c2ffd7d6dfd7e70ed69e19ec251b6d778926c619411322cb556a6fd7fea4e  rtl/ctb_bin_pack.sv
431c3edb9e32c3010c9afd18b8bebff26d7b5062a07669fa429fb05d2f5bebc7  rtl/ctb_cfg_sync.sv
30ee6940f8f7261f578899ce2410c9dce639c30f867080166c27bab07f849d2e  rtl/ctb_clock_gate.sv
425599c1e9b95d2b3e06852735d9ac9a31cdf8f6ecf1c63f320632ced8f9f07f  rtl/ctb_context.sv
cb132d339b0933986914e9b3fa81cfa68097b2071f9a444f0864cbbc4391e4f8  rtl/ctb_intra_bin.sv
0b365c1234d25bfcd409c97fb9ec668f55dc0ec49ba40e45e57c444ff3833b5a  rtl/ctb_lane.sv
4083c9e70bea97c7bfa5e144a41565e579e9da101186b1d66b56025e152ce782  rtl/ctb_line_buffer.sv
fba8ef6e65ef1b92ee0bdf86cb9b7eba9e8353611d77fc942053f045ef5ad91b  rtl/ctb_mpm.sv
f26563a789f01e315b0390214ca42bd05172c1038094a2b515ef7e4439a1a0b6  rtl/ctb_pkg.sv
fe365e8461e1a50b55d9a3de70189025948603cc19ab3fe02ff41bf3500ef215  rtl/ctb_queue.sv
e19734d0f4b446d95391808489169578ff2c7e92085d3220e3da342ee2e37776  rtl/ctb_reset_sync.sv
45e8eb0a1b772a305f4c63c91a332fb9fbd2eea7967f3fed6a6b41f3d444026e  rtl/ctb_revision_cell.sv
6aa8b9307228988428b9b60bb33b959945c8762ede86c122be1c485ec352785a  rtl/ctb_ring_node.sv
82da6fb6ac3ba0f57128cf3adf592dc58c95f9bc0a2d5fcbe8f74e5c8d3076ef  rtl/ctb_split_bin.sv
999ef89e8a7acf426084138dda2737856bb5e34a871282f97b8974e59f479a65  rtl/ctb_sram_128x64.sv
46b7608b9b5cb700f18824a89db225b5db37bd697e608ca67b118e0bb17b6da2  rtl/ctb_sram_256x32.sv
ac7d960749cee60597400a805c76b4341e5b0155a2d9a20547e74326eea9d608  rtl/ctb_sync.sv
6e552bbb2ec95b26bc9ae527ccc7128d311aabb3f7299854eb74b71db8a5973e  rtl/ctb_walker.sv
9db690023c6018cb3ea39ff20b313e9025881b60e2e3573cacbbdb3c8fa8abea  rtl/ctb_wavefront.sv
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
3f8d998ce2933043d1b4d7bd15079bab696656e0e9f104b110ee3fee661fbc2b  runs/r17_release_1_4_layouts.rst
362c350efd902304607d0bb81e8946b562676fa9a441c9ac86db3094897c9fde  runs/runs.csv
1617a5f58f51d3fd3bfcc55fe6f38ee487eec2a55e7b53b2bee93d5a46bf0ce4  runs/signoff.csv
6db41d861962d5c64bf655b1b703144ce53555cc41aa833e0e88b8478f1129e1  scripts/ci.sh
5d33b9e77e1d8e59ee6d4957e94782cbf73d180621cf628a3ec9437541ebdd42  scripts/clock_tree.tcl
06eecc93eedeeccfe926fce10c1a714bd223e33fb36806b1c9e0d91b9d86d273  scripts/compare_views.py
202a993f9928dcae7be0e293ae13a32e1a74cd63569ff139d5f3a0565eee1e18  scripts/def_pins.py
787f054727e8d047bb416612f1bc6386a3ad7a235e6071f57e470069f9ea6afb  scripts/eco_def.py
bc718d403c5923f54ef9f51bfad52ce475e91d5b1cec79b6f5c7ccb7f24527bf  scripts/eco_digest.py
806767cc065fd07d226e145d6a79ce506e79a503081c718c3d72d01c48d3ad8b  scripts/eco_splice.py
48603c09f2b21080f067302dfb41643b9be1934bce72ba499b14b7b5651b484d  scripts/layout_figures.py
e479feccf41809222e5b0662f05f31edbb07151f1b11d96dc47db0fb36f6ee8a  scripts/layout_picture.tcl
48f709bc9141d2befee33fa9214d8cc8d906c3e26101a031e53b950b2ea2fc0b  scripts/net_layers.py
a52bf747a635ded8108687993b556b19557558345de62b0984831ddd6ca08d3f  scripts/pin_compare.py
86bf5832bcffa6174e9f98627f90d2625edb9446e6aa93561ff2009a2995e38b  scripts/power_parts.py
8d22f59b006bf71b66061fa2078dc0169329b155245910eacb5aec40a50b602b  scripts/reset_xcheck.sv
0ca5ecb1d1b36d52120e60047884f216c1177cacf398b2c4df0edea5b64a4354  scripts/scan_shift.py
45a465148a1038611876dcbd57d2cf5cb7184f6ecd49acd1325fece705b38f74  scripts/scan_tb.sv.in
f85691c53a3842ff0ee9ac03f762443e0be6651d96b798d726c402c51b1d6660  scripts/signoff.sh
6adb7e2ceefd5cc2ca69e4d4fba6e0b2163fbdeffc63df3169d8b67d6a600cb5  scripts/spare_figures.py
eaa8a7c6f29f472bd80b98de8a1b62c041de696738e9473bb109bda33879bb9b  scripts/steps.sh
a39f52f180e18337ef3843f199222b6e825fb715f04c436f86f5f13e8b5fb64a  signoff/ctb.limits.toml
7616b2b9156fd65447a76b8ff770969b5a6b89686d82f55f46f248cdac319b0e  signoff/ctb.toml
b471fd4e940db6e078d00fde40af75242ee31ee8bce5a3ad3484474a8d0f32af  signoff/ctb_1ghz.limits.toml
689112b9846415645280b72533c65eaa5a77a88eb5faa2f2869880626906d9b0  signoff/ctb_1ghz.toml
b59d7b6c68839291ab9631854b9819893afa17d7e1f4dfb72da8b9115ba3906a  signoff/ctb_4lane.limits.toml
6f51745f6585b98157a4abd3be94a3935ed02b9b14078ecc96169ad294bd045a  signoff/ctb_4lane.toml
a0cfd149919175525b58224f3f95a8b3ef4a08b57aa6002e9bdf5bb4aa358058  signoff/ctb_common.limits.toml
c0173c36f82b61b00afb57c9611cde95b840fe9222eaf4dbb7c79b50972d7e53  signoff/ctb_design.toml
1bc8cf729438ebf0f2d2ef1e25f729ed710cb6c131ba9a10ec197b33579742c0  signoff/ctb_east.toml
f864e519b59b55400f21f1e9a583d02cc1b8632ae102580010b25db660d7901d  signoff/ctb_eco_trial.toml
4804605c36d3c07a99b5c9418c209d3f1c9c8a976919fce77da578084c14efca  signoff/ctb_lanes3.toml
309dcfcba25371f5da1f73c06c360cbd40a798a97fecac0a00fc226b35742a6d  signoff/ctb_lanes4.toml
a83f79bac2fb5970b2038ecec54cef95ae54bb95862254e15b931f74c5d4c09d  signoff/ctb_modes.toml
6e72fb8a8440e030a51458edd5a43f4e8ab253affd631199b372df1f87710c90  signoff/pending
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
1faf1440dfc220e0a8c4691067e760f0a1150d272becb394c39805b929ee6f68  tests/cases/errors_clear/bins.hex
7edc40cc088aaeb03aafb01c8f00dcce7b5a9774d2777694f2636d6ca51c104f  tests/cases/errors_clear/records.hex
0aa17bb875808fbd1bcc409efe87e7c13036ea871311e4a8ed7cba03edc4069b  tests/cases/errors_clear/script.hex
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
c7f0363f66dff0fb57a292383f81e8aa0609ff5e8934bbb59c6eee71b16d114d  tests/cases/ring_reset_rev0/bins.hex
0999324a8c1f13f877ae237bd47161ffe997c5c6c7ef1a7d265aaca3a6733aa1  tests/cases/ring_reset_rev0/records.hex
f95d4cb1c3448bf90306ed6b14b5c41b652f6b7f68cb0eb0d81df10951270ed8  tests/cases/ring_reset_rev0/script.hex
85753dc6fdb88617ffd104fa73abe99bab67f0ad181111acbee57d2ba3c76e48  tests/cases/ring_reset_rev0_4lane/bins.hex
b9120a5b52b38c9455067019a5f1f2258c4c3cc8823465dbc8e8acc24c2b5e9c  tests/cases/ring_reset_rev0_4lane/records.hex
9bd58ddd4e89d29ddfa7859f5230bcc12f8ffa73495161abe0f48418b79b0621  tests/cases/ring_reset_rev0_4lane/script.hex
cdabb43edf9d0fc569017419402f3067f66d0bbbe544b21e8db993da58b29467  tests/cases/ring_reset_rev1/bins.hex
b9d19140fd0af6bbd04e54958ec5d603d7efe99103fe545fc4c66042d843c5ae  tests/cases/ring_reset_rev1/records.hex
3d7c3356e40c6801db5d7c4b95f035d3ad370119961e5ce5d1d27b9801ed24a1  tests/cases/ring_reset_rev1/script.hex
7cae191ec231c9f44a4deadad23ced43b79096e493ceff761b3595d2581a5a97  tests/cases/stalls/bins.hex
9a4648bd1ffca6481a02d5acb8e8a43ca003317a365093fc404740726a7d7626  tests/cases/stalls/records.hex
6a8cbbc15740b0fc43406f4ed9e1c708e28705d83e6b205d1e93a05c9aedaa2a  tests/cases/stalls/script.hex
c7984e5f86878b141e37cecbeeab07f163e30e6273165ee42ba02f2136a27f39  tests/cases/stalls_4lane/bins.hex
b284f4b14b48de981e6137b6cbaeef4e8671d2a8ce4b14fd6a10d47f5726966a  tests/cases/stalls_4lane/records.hex
e67a2a2086d3cc4c69a207b679e50f4cee2154f11aa2cf4505c1413e3a1a6b89  tests/cases/stalls_4lane/script.hex
7105b2a641e1b856d56a7fca1430e18e041665e299c09667817f20bddf4e1345  tests/cases/workload/bins.hex
fa0e09686701cf550095759b35defeaf2cc0bb3ebd915bdcd62a44e7d3e8700f  tests/cases/workload/records.hex
a6254fda2196e25beaa15b8ac79ca1cd8e83fc379b19c9576bda93681aeada66  tests/cases/workload/script.hex
fd598a03e182fd3ee82f2f0ecfb38e8bf051ed5cd3bfb0fb5993503c93b7b410  tests/cases/workload_4lane/bins.hex
0a5050c27a515b6115dbcd05d1115a4e6a74e72f24376971b97f14533f42f226  tests/cases/workload_4lane/records.hex
70e9e76d65a8dfc79a77eea304da086084d782f8a35d5c2d02670d2670052289  tests/cases/workload_4lane/script.hex
807ecc0c849c14d1ee7a9a7244dc54b39fbcc31226757a894d31be26f20c15ed  tests/faults/bank_clock_ungated.patch
a61d8d585a3f5c464e3da116af51104c8de2220107970bbd482a83cfc06b2bf0  tests/faults/move_cell.py
3e9f1d498efafaca432cb8b5456a2b1135d9f976c1fc5f9b281c65333aa52180  tests/faults/move_pin.py
45a8098b3207c09565693112f51ce8e8a4fcb329ee43fceb06e5b3aa34a66633  tests/faults/queue_read_clock_free.patch
6fe12a122623044540444de0980c2f3999fe0c4189efa913e79d7d11cacbbf12  tests/fixtures/release_1.1/1ghz_pins.def
f8c9b9320c9a4d86cac9151dd03bf70f067f9f984c61f167f35c7f5ef788dfdd  tests/fixtures/release_1.1/east_pins.def
d2dfcd4e8e881090f3a6aeabccd428c511727048012d2086ee66740bcb3d69e3  tests/fixtures/release_1.1/first_pins.def
c2f48678fda4a37a5457332bdc2a39fcab2279be8093f5a4517b275303c7bb9d  tools/README.rst
02ea91b167fb87e82d3289cfcc0daa1434cd9a27bab4222aae98255b67847a1c  tools/bench.mk
d24ec17943a2c364e0a94cb34d8e196bc8d39bf714dfd678a0227a6eb89acc92  tools/eco.mk
a1112aa5b85cfe6fd28992943d1560c9fd67763a32c939d28b8509756f823fe5  tools/eqcheck.yml
bf7773626be9c5c9d2b71202fc7afcafd6f4db3cd9abbb9d9faa20823e62ef2e  tools/scan.mk
631ed9ef89c81601f18953f645e981a0a11a6944589ca85a3fcaee4d843c8697  tools/synth.tcl
a970157f11fc25822a883edb2c3c18de4c569744458f1399e696db9c30a6ac77  tools/tools.mk
6023a113514ff30914bb8d19c77251d32af5fa0d3444dd46122917de860ae9b2  tools/views.mk
40dbeafa0391dde21bf19215da68e038b659c15e96634824f904763b4744ac1d  views/1ghz/ctb.lef
bf9bd43b3571ec793a8c5e1a85c46ad76ab53247757a9282a89aa6cb2fd7255a  views/1ghz/ctb_FF.lib
993f6fdee91f25ec34199f98f99d457a6d3df2fa6ba663a35b51c9ff00a14e03  views/1ghz/ctb_SS.lib
a5a8b373e3b515e931b1743263f91c644622b05d491373d0f7afded964582ddc  views/1ghz/ctb_TT.lib
006e50f3c62453545368f73dc5cc2e191c053b3e98a8a315f1dfa7c367171269  views/1ghz/spare_clusters.txt
07a64122e8996af98f7eca566ad75f50ff14873f37906cd3d713482a95307ace  views/4lane/ctb.lef
22015ff43e0142a58069d0f90b1eef3fd50dfa54e423c1f2b77e01d9faef0963  views/4lane/ctb_FF.lib
28c6d2a91102eb05b142c094502b0b611324caa3663df86ef5672c20bcd1590d  views/4lane/ctb_SS.lib
735bb85a9a1ecbd64527f1b7ae73032c90f615edbb632bbcbc886d5af1526605  views/4lane/ctb_TT.lib
3e47344522cf2b97a572103bcacbc55f286a577869735b9c5659b71109aa2da9  views/4lane/ctb_pins.def
b27e9e9146da74c5b0996bdf2fcdc057d464654358edf7de9c8b27cc72d68556  views/4lane/spare_clusters.txt
94e57df7d1f53a5326171ee02b9024f2d95ea7366d35ce031b8d48d46f864fd7  views/east/ctb.lef
98929724833146a4fb69bd7d6a63dd0d4d7dfd77d9c84273f0fdc94d0f1dbbaf  views/east/ctb_FF.lib
d0072afefe4f6986ab2ac620d37fddbcfa25fbe27f26fe9c915814d82859f9c2  views/east/ctb_SS.lib
1eca5a8ceebf6a399cb1fd29791201c792678c1ca356767df56e70ea45fb625a  views/east/ctb_TT.lib
fa8b9efac1ab6e6da65d6637d0ad7e17da974dfd670f1d8a27a25eaa0f8ef107  views/east/spare_clusters.txt
ed0164bfc0a987dbc1d27aba17a8bfabab307e28e66b120427ab682f7c5cc020  views/first/ctb.lef
a32d2dff289dd9896a3ae5903d9421ee3e5afeded27d07def5e2704ef2697207  views/first/ctb_FF.lib
f0cca54ea8d229bbc2a79897a2c2de025f342ea80f12d9ac07b2e4d0656b5e7c  views/first/ctb_SS.lib
7755cebb33741781779ad4418303b2ff3b43fe9b107b1b4963d64d182a96ad2d  views/first/ctb_TT.lib
006e50f3c62453545368f73dc5cc2e191c053b3e98a8a315f1dfa7c367171269  views/first/spare_clusters.txt
