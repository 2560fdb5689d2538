# ==============================================================================
# base2_metal1_1ghz.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "0c350b5de8a7d7aacddc3f43bba82202ac340f7a"
configuration = "1 GHz grade at metal revision 1"
target        = "metal1-layouts"
make_args     = "GRADE=1ghz"
flow          = "1ghz"
chains        = "build/1ghz/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/1ghz/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/1ghz/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "733944c888a5c90ebf2211e8376cdbe2191490eeeb1b4a8226b4616efc23dd15"
places  = "ce3527a06692c801e7fa7bf84d3c1fd930d513c91b99a14ccb01bae00c149a3e"
fill    = "a71d4779f883583ebae8113337ce90f0061475934911ab7ec32e73704e8fe35e"
routing = "d0aac2b244d4eb1e5e95c1467835b4d7e2baa2be519ae12c82ae43e07f819dc3"

[count]
cells   = 62454
fill    = 69945
nets    = 56453

[gds]
"1/0"     = { layer = "", digest = "2b33e8ea03405bda6f986c4a238d000810a0e531b48e82efd219466ed8e883fc" }
"1/251"   = { layer = "", digest = "327dbd1bc0bbdc663d470133ed40646d06a3e6b267f0d2d057caa1726dd34782" }
"2/0"     = { layer = "", digest = "efd9a012e380dc1c787ba4a904ecbbfdca21e9de551560c6c43ad41c5dffabe8" }
"3/251"   = { layer = "", digest = "73ec9cd700fc179756b2e3020399832182fc9914cebcd8d2dfd4f5721bf75c5f" }
"7/0"     = { layer = "GATE", digest = "108b2ea616df052e0e97a7fe3b527d85bdb84b297142e5e8cd9923a9848a4a07" }
"10/0"    = { layer = "", digest = "b52dab718c9c2f4d857e89d35045aad8c55ae8efdc813b00492c879be5c28ad2" }
"11/0"    = { layer = "", digest = "6bcc5eba298c5d0d549745cc7fde0edb61332d945533411286c16ef07868aca0" }
"12/0"    = { layer = "", digest = "dc996f76ee32efd27997ef1c3d883102ce0e22396d3e030cc9abd9958d7cc9a1" }
"13/0"    = { layer = "", digest = "1ab2588e0597ae56f95c37f80a748d6b58383d6b9a7c1a32f431b09805e2cd27" }
"16/0"    = { layer = "", digest = "9e6471877220326ffc033e114f1a3aa18ec95d0169891c53abd09df7a46a9ded" }
"17/0"    = { layer = "", digest = "b897252d42230f2d0dba5564e8b95b705b94a72780cd55d2e456148807ec03d3" }
"18/0"    = { layer = "V0", digest = "e0e3fe23910ccf36ba64d65d2e8d3204ebf1f25a27121a2236f0840d12c5952f" }
"19/0"    = { layer = "M1", digest = "de86238ee71d5295bb161ca68adb1750bbb392d5363d456ad5fb3b7e77348acb" }
"19/251"  = { layer = "M1.PIN", digest = "a3393b3c5828ec6ce5cdef14c117fde5a84062e5448cba5c7d21587fbb0af4e3" }
"20/0"    = { layer = "M2", digest = "d662c5c3a9cf9763325fb3671a06f8895f51232a448922598d579abfe9678734" }
"20/251"  = { layer = "M2.PIN", digest = "73ca548a8fa2c8dbee9f4fda2f96d6a80e4639d96133a8770644bad2188eb1de" }
"21/0"    = { layer = "V1", digest = "12961cbe731ac22013b4d33c87f2f7c4c00692e727a50ded8bbada4353458d47" }
"25/0"    = { layer = "V2", digest = "718a5e008c5e242ee2c23a584f43d3f6872ed11dd91322837cbda562d6771083" }
"30/0"    = { layer = "M3", digest = "79b069f0be12ac53748bbec7c5c9772ed360d2bb5c710e7e79d42867c3b40f3d" }
"35/0"    = { layer = "V3", digest = "3241f0a614d795ba9c2d59e2237437de3a805eb6467c3903d289c933974143ad" }
"40/0"    = { layer = "M4", digest = "7a92a50f5b4fc54d3564cc310da30a8e3d00ea32fa37b4c6ca0ccb8fe9528ec4" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "79c16f29b81ba7edeab88ac631b5933b74d68c255b7ffb4bd5650331a07bbadc" }
"50/0"    = { layer = "M5", digest = "4a5b0e08fee6c1ca16c5956f9bf267b225a49cf588917005a45ed59e26ecd1ea" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "f238d7443145d55c6db8efb2c289f7b9e733c0351240ab4ed8039652901aee6f" }
"60/0"    = { layer = "M6", digest = "415f8031442a9b5cd86118d252818a94e858e52970a82fdb8d68195ad3409890" }
"65/0"    = { layer = "V6", digest = "9c24d89c3ab9b19cff8fc75a082a7baf7c06f57a9df5583af7202792c099fe8a" }
"70/0"    = { layer = "M7", digest = "6c9b4063f7c4e76b91554684dfa48f9845d616f3ae2413d67fffd4d9a91d5c4f" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "b0e4c8234e52bb4bd70ff7f4badd575da92c1f48d28a41f30fbe16c2d5ea8929" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "f39b27414e72c579802e6083baac71ff6a464a0be96824adbf21f51799ba34d5" }
"98/0"    = { layer = "", digest = "6f309a6674605421e57dcec3cfb0b5b36d1c8ddad0ef50151e7b5b8c70ea20f4" }
"100/0"   = { layer = "BOUNDARY", digest = "7d2f78d7bc30fd87f420f4228d45087f6afa90a0508cdce0fbc53f6ac265948e" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
