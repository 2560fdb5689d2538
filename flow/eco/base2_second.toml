# ==============================================================================
# base2_second.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "f44e8c14aeaea2a4a9a6bc0fc4c6a59ca75f3405"
configuration = "second revision"
target        = "east"
make_args     = ""
flow          = "second"
chains        = "build/flow/results/asap7/ctb/base/scan_chains.txt"
routed_def    = "build/east/results/asap7/ctb/base/6_final.def"
final_gds     = "build/east/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "e390fdee64269ab41e8074ade7eb52192fcad99a521347e3ea487fd6033207a2"
places = "361432325c55c19ca6b4e821b56b19e191b73a7817aadaae9682cc33673387bf"
fill   = "ac0f1b67d45213e4baf9e4f4a8fee9c13f160c173cb5da336460ca0c391de495"

[count]
cells  = 64106
fill   = 66392

[gds]
"1/0"     = { layer = "", digest = "7d213d8ff56df5cb9d295819b9cc505e5c09832d7fec51dfc4b3a600193ed622" }
"1/251"   = { layer = "", digest = "d26e1e4095d1fdaae66883584de9fc01f0476808e77651c7eb2bd93612b78909" }
"2/0"     = { layer = "", digest = "8702638f81f17edf024b2e79bfaa2b2d2e3bc403ef3e528f8f1831ba5de69189" }
"3/251"   = { layer = "", digest = "30f471879378023c8afa946bfb988cb54ecc463734df0b4b40d873a9bd9ea82a" }
"7/0"     = { layer = "GATE", digest = "3e388529fc5af5564045d89615c0c5afeea1c2a1c632fbbb20572d2b0558b7c7" }
"10/0"    = { layer = "", digest = "39050aac3cf2d0472b2eeabebc578d4ee68897f7b5cafe5d1c8aa26854797c23" }
"11/0"    = { layer = "", digest = "9697415e728ee6183f01dfc3f6f31e2709833a435c04adae211f1b6bb3f7d74c" }
"12/0"    = { layer = "", digest = "9d9df41490385c36c75855d0a7e3b508808cae27865fb99235f7af1325838894" }
"13/0"    = { layer = "", digest = "b5ac0aa8d5dffe71b00e131deb3ec46f4ee9bec024d28ed5cfdfc24d0e602028" }
"16/0"    = { layer = "", digest = "ca6f1f03d0f54c59000a27f91faeab1dd59d4bbd8577fc4f7fb9918303f3c118" }
"17/0"    = { layer = "", digest = "d4d6eb82af6f87bca9aa308d45ac98e236275e3457f942e037f3a7aa3e5580ee" }
"18/0"    = { layer = "V0", digest = "f24572200564ff3947e424c2875d7258682d8c1cdfde902bb2b7c412a365a0c2" }
"19/0"    = { layer = "M1", digest = "0b3477a06d5baf4fe968e15b839c3f228cf328c436921db09ebba337dd8cc23d" }
"19/251"  = { layer = "M1.PIN", digest = "42a1e7d0268f8ce28ac801742ba03b0847a7270985a477d501dc5a4bfd7e133b" }
"20/0"    = { layer = "M2", digest = "7dd9aa9375ec043168a583b5a8e5ef72420d640988d6715ead5691df6e1551e4" }
"20/251"  = { layer = "M2.PIN", digest = "0cfccafd66eeb8a002e103126d0a259583cbb6da833ffd47d605ef1d9d0837b0" }
"21/0"    = { layer = "V1", digest = "d6776318db155807e2cb65baf8e4664031f91d2b31ff4d55bd5bb3de5aa75db9" }
"25/0"    = { layer = "V2", digest = "8ff8fdd2e0cd2abe4b6315d2cd451207499269b12dcf583a4a9e79e9d83631f8" }
"30/0"    = { layer = "M3", digest = "c11270e717ffa9757a0e43ea16c875cfcc7d81c8c370d8ff2502508fa913f1c4" }
"35/0"    = { layer = "V3", digest = "6989136459a1ab7b88ca604c6353dc232d54259483b45d8775c634eee9ab6923" }
"40/0"    = { layer = "M4", digest = "50f6640c4b52bc1acd18c79e6e8739e36ec246fcb7e2941f99c0ab3cf5119cd4" }
"40/2"    = { layer = "M4.LABEL", digest = "1565187bd66a3dc314c7b85c0662274d33644ece277ab864c7153bd3082ed96a" }
"40/251"  = { layer = "M4.PIN", digest = "909a65d2338396d443edf7c95e18e569f7c667e8a2488c7f30c9f27a370a9e82" }
"45/0"    = { layer = "V4", digest = "2af1a683af31b3cbd234325d4122f759803b85e76f5b55ad15fdfdfb4ee18e56" }
"50/0"    = { layer = "M5", digest = "589c6dd1c04c4d2a3c493e1b7628252bfd678965aa82486eeb48944fe8e3a71e" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "2f3ec7a1558bd7b5b090bdd667c57a442d5eab9a35194f298156901d958964e0" }
"60/0"    = { layer = "M6", digest = "0b803c5bc62d5c094bd1ab6e5968f7101250de5b9d802d12012ac6745e6b9616" }
"65/0"    = { layer = "V6", digest = "aae7b51bdc8d3661e03afdb38074d9ea750cf3241d441216e4426bc7825187b7" }
"70/0"    = { layer = "M7", digest = "67da2641e550f4dd763d20a4fab38b02164e1de0d26320f86ef42826303fb785" }
"75/0"    = { layer = "V7", digest = "e26d6018ef22e97debc279fd699dbd9252a5810fb715fdbed28e4b4f093d900d" }
"80/0"    = { layer = "M8", digest = "d9b8c3b228752485adbacd4b9d8a1dc2d32fc553cb7515918bc9a4c6c59ec56d" }
"85/0"    = { layer = "V8", digest = "d07560726cf34d0694e1d950471a432fa96ede5fb88d72edca4bd85e01fbc908" }
"88/0"    = { layer = "", digest = "08d9fed63f4ba34e4040611f3c858f9e300d5c551e9c244843770f365e5d65ed" }
"90/0"    = { layer = "M9", digest = "9fb9c7e232287a63d1b36053a7e4f81f7a865f8ef00adec205de971b1d908f62" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "465f0611f508c74146fb32ee49a870f62e851bcf0dcb8dc392e4bd4a455a42b8" }
"97/0"    = { layer = "", digest = "2c8f014f122ba8c80e5923cd8588a53f552deff7605f4ceb22723796c30f511e" }
"98/0"    = { layer = "", digest = "1b05492ff0c7c2c9b8e4349d0475fa4c9f053cb12bbad42fa81c762dc47cf11c" }
"100/0"   = { layer = "BOUNDARY", digest = "586fb792368795bdc4f39d8bdd7826bfddd8fa5296c241f131c4201c15dbdf8c" }
"235/0"   = { layer = "DIEAREA", digest = "21d5357e3760c2f85f662bb65eef91d5a5a992f8048017dc4a3a5cc1f00bf01e" }
