# ==============================================================================
# base2_metal1_second.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "0c350b5de8a7d7aacddc3f43bba82202ac340f7a"
configuration = "second revision at metal revision 1"
target        = "metal1-layouts"
make_args     = ""
flow          = "second"
chains        = "build/east/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/east/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/east/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "e390fdee64269ab41e8074ade7eb52192fcad99a521347e3ea487fd6033207a2"
places  = "361432325c55c19ca6b4e821b56b19e191b73a7817aadaae9682cc33673387bf"
fill    = "ac0f1b67d45213e4baf9e4f4a8fee9c13f160c173cb5da336460ca0c391de495"
routing = "59631f5d63fbbd994f167e16e935db260ea1b19303aacee9aef6e60c231f8464"

[count]
cells   = 64106
fill    = 66392
nets    = 58278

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
"19/0"    = { layer = "M1", digest = "bc94a3743f5b3fe84fef73ea4be6d56e5b243f205e737bd72e3fc7190620474c" }
"19/251"  = { layer = "M1.PIN", digest = "42a1e7d0268f8ce28ac801742ba03b0847a7270985a477d501dc5a4bfd7e133b" }
"20/0"    = { layer = "M2", digest = "15c6086f3ba23a9bc069121c987bad6a14658f289b1dd8bac3698f260c753e46" }
"20/251"  = { layer = "M2.PIN", digest = "0cfccafd66eeb8a002e103126d0a259583cbb6da833ffd47d605ef1d9d0837b0" }
"21/0"    = { layer = "V1", digest = "7cdf8f0d37146e64707eefea4102356baf67f99f21649f02acc74357ea73b176" }
"25/0"    = { layer = "V2", digest = "1894a60b6be529b350e39d8a1d31319658e47ee950be428f98c9863405b7049c" }
"30/0"    = { layer = "M3", digest = "7730118c182e99f132e31ee5278ec45a79247e1cbe221b95260b415c75d07614" }
"35/0"    = { layer = "V3", digest = "2633c6c072975690bc75d63d6a14912579ad131712c54fa4548e261bdeae3929" }
"40/0"    = { layer = "M4", digest = "7db9eb380be39e50af3a2a103f94307b0b86d8a72df0944ba90afe899321df7a" }
"40/2"    = { layer = "M4.LABEL", digest = "1565187bd66a3dc314c7b85c0662274d33644ece277ab864c7153bd3082ed96a" }
"40/251"  = { layer = "M4.PIN", digest = "909a65d2338396d443edf7c95e18e569f7c667e8a2488c7f30c9f27a370a9e82" }
"45/0"    = { layer = "V4", digest = "ca29e9977fc337cb85ab5f530046ec556589a772379eafb7364349cf685d09c1" }
"50/0"    = { layer = "M5", digest = "6dba79f273ca37e1f16e80a2991fed0158a833fb926e921852d944da90f97491" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "faa7cc7062c03cb610c19dfc45030e61db888b5b1fcadcaba73afd2ffe5ba26b" }
"60/0"    = { layer = "M6", digest = "d9d73a1e27b9fc42fe684cdaa8050747d6ea72efde011cdff095c89c3a8aba8c" }
"65/0"    = { layer = "V6", digest = "4916d8392fb343cfc9a3c32dd2574e8b496d8cecbd983b59ac2ac01e2c435d9d" }
"70/0"    = { layer = "M7", digest = "fe56b5712afbacb86487127b4f5b7381120b3ee802afe9d40f944219c3dd8965" }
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
