# ==============================================================================
# base3_metal1_1ghz.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "328bf966998f762018d2fb2aec649d071e197b05"
configuration = "1 GHz grade at metal revision 1"
target        = "metal1-layouts"
make_args     = "GRADE=1ghz"
flow          = "1ghz"
chains        = "build/1ghz/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/1ghz/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/1ghz/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "c599af7c68619d2ad8ea90a6c85c7f387f887d13a75950ca0233ec19bdcac3bf"
places  = "02bc7015badbf29d36a21c5e4665d8b8385090133dd1c4dfee211992237e679d"
fill    = "8252112328aa2af2c0a74819af2a38bfda510fb6fa4e54ca5a5536781d109d50"
routing = "c9c4c1b910ce9f048587850b4b91421e1eee4d388dde8e5b459bc163fea1ad99"

[count]
cells   = 62715
fill    = 70464
nets    = 56714

[gds]
"1/0"     = { layer = "", digest = "5675bd04440f9970a244d8c6d7655eddd0e546e1f93bc13bcee5e5b4e9c826c3" }
"1/251"   = { layer = "", digest = "090cc38a4e78ac0b444bd0a3d2417675b71cfbc58019fc4c7aec73ada9e6b74d" }
"2/0"     = { layer = "", digest = "6d08afbdc6416ab6eba10f41556aabe6d0d4292cb8ba85ba7ccfb0bf6def134b" }
"3/251"   = { layer = "", digest = "4be0c93997cdacb14f8066d007aa5df87cfe73abd67afaf046adbb9e359344ee" }
"7/0"     = { layer = "GATE", digest = "ca1a93f5fb33253d0c52cded036d55a4afc24a5b68474776e476e21cb9863f7d" }
"10/0"    = { layer = "", digest = "a5f2ea5aceb436e4fc4248f073e77d0036edd55eecbf6bce470bf3f6a56d0420" }
"11/0"    = { layer = "", digest = "b7b7ec64f6d81bc668ba5683c684432d4f0c982a6959be8f600ffd460984d808" }
"12/0"    = { layer = "", digest = "564a6ec7b2563010ee9ba82e347b7464c4a857d104b4bbbe3a3352c65971671a" }
"13/0"    = { layer = "", digest = "e34fa5ec595276d32d76702a56ca1ae9b4a3dee484ffb9167b0f24c96039250d" }
"16/0"    = { layer = "", digest = "c2a94ab29ddef8b663ae44305d3abc166088bd70fc1994fc7f1058c19dccd6f8" }
"17/0"    = { layer = "", digest = "3826fc30e1bf105b222a0e282007f051891f94d2221156a628058943e38dc5bc" }
"18/0"    = { layer = "V0", digest = "ff7e963f49c1854bf7359b5ce554cfcc6a0a7ed6222a52a47466756d100da7bb" }
"19/0"    = { layer = "M1", digest = "693ea79955532359284642229853322a3e11851f522d9da5cc10f7b740908685" }
"19/251"  = { layer = "M1.PIN", digest = "3dd24bc0fd3a7c25f9a09e847539d2bbae1d3ae99437b8c2df06249728eed640" }
"20/0"    = { layer = "M2", digest = "4942407e5af4b0c657c7bd714636bc93f5d9856dbfcd7e769f885132c85f875a" }
"20/251"  = { layer = "M2.PIN", digest = "749b95e402aa426d0f5917d9d57b6acd9d4bc45eed1b56e5a795d18973ff4b09" }
"21/0"    = { layer = "V1", digest = "1fa65560c802d4720f979dedff3a47168a384284baa3670a78e3229bacb788a2" }
"25/0"    = { layer = "V2", digest = "099d8ab027531d5894a9116efcfe150335a1296f5a07e715ad252ae85f4047f2" }
"30/0"    = { layer = "M3", digest = "970879d5b9137cb747bf6a59a509e97286cb79db24803cc508bc63bbb5a99fb6" }
"35/0"    = { layer = "V3", digest = "236d5b87dc7f71faf3097993798f61c0edf37ab0dec8524ab77b1608c4547dae" }
"40/0"    = { layer = "M4", digest = "3d51485e75f034c0794c98a11e24d4c3bae005f4dde3aec76f8f8f590cd91f36" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "aed5fb2c0a523c0ce24af4b97dd7b129ef0a0437ef03b274f6e1cbb5de22eafb" }
"50/0"    = { layer = "M5", digest = "ef32f9bea160a9f0b89f3b8e9150be01caf5b352a05a29c327de77cfcdf53cc0" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "c812cecf7d24349bb8193c2bfa039e72bd22e4a449e9d3ccb8e509d5d26634e6" }
"60/0"    = { layer = "M6", digest = "fdc7d455a452bb61cb9b4b5f6ffab69803a5e35672cc414161ce0c9bcd1c279b" }
"65/0"    = { layer = "V6", digest = "d43e7f96ab997dbad520a728d45f0751db8401f654112cfbcf9a51d9b3f13edc" }
"70/0"    = { layer = "M7", digest = "4ffdca9f4368ffeeb6a29a7b9671d09de30163031f75b5ab737ac783d7803302" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "6c72748c09a466314e3dd42d24a615a3aa323f3269081cae1bc281e268ac214c" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "b4e6ca4a97be984211c05a54d4c1c179cf1a66b095f4978a4a22734cf5dfa99d" }
"98/0"    = { layer = "", digest = "adcdcd093e86a5ad53c11b5ffa04d93079272b7fcb730fbc3c1617a9c530e692" }
"100/0"   = { layer = "BOUNDARY", digest = "1110055596b2543efae813a1c8f275cb455dd2d8780106d85b370b33a0b1cce5" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
