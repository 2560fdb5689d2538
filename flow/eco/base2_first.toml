# ==============================================================================
# base2_first.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "f44e8c14aeaea2a4a9a6bc0fc4c6a59ca75f3405"
configuration = "first revision"
target        = "final"
make_args     = ""
flow          = "first"
chains        = "build/flow/results/asap7/ctb/base/scan_chains_cts.txt"
routed_def    = "build/flow/results/asap7/ctb/base/6_final.def"
final_gds     = "build/flow/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "e2ca6205c1d16bc3b59dae9317a553dfd678a9859761afd3bbcb3d70e2742e88"
places = "228238d21bac937f2e0ab7e7fb63e0253ea09b1687100085c8f35ae9dafa0cab"
fill   = "d846a2df2991b4b103b93ecbe67e7bacc3db5bd659b9351031ad0e36a2f3588e"

[count]
cells  = 61646
fill   = 70076

[gds]
"1/0"     = { layer = "", digest = "8d9452861481624a05074f37343490381876f7947c4057d974fa84d705633ca7" }
"1/251"   = { layer = "", digest = "82a64546a9f5776cb5b22c15c443b5b9e507190672dfa667d078cf06663646f8" }
"2/0"     = { layer = "", digest = "eeadbb3b5b18d534a0ca0d6bb997e6bbe3472072bc4158174a183cb6049203a6" }
"3/251"   = { layer = "", digest = "721812c2590fc5d4abe0f836cd056d458ae40d084f4af8acc7dd9c59d4dbd8b9" }
"7/0"     = { layer = "GATE", digest = "dd7521b9d1f3455df8523375c1437e6095c3f5e0c7a9113ac83527d4483978ef" }
"10/0"    = { layer = "", digest = "3347ccc9218834d5d4386f0fbb08f8986c50e477792d2a9ab98b5ae67e5f21b9" }
"11/0"    = { layer = "", digest = "b8db17963eda4da17be0062b3abc8804558b47ef169e012034ba6a0782d66bf1" }
"12/0"    = { layer = "", digest = "68a82410bddda2073375cd4078ac0c863a5ecaf0cdc9a6fbd26e22b14d26e7da" }
"13/0"    = { layer = "", digest = "f2c0ce4b8f87b585c6321eb7451d6d4375a4f2d7a3f050cbd28fa8f2e6b0eacf" }
"16/0"    = { layer = "", digest = "e705c6dee1186b853801ae380953a301eaf9cc17bcd3e44d79893186622bda80" }
"17/0"    = { layer = "", digest = "86d1eaf2a3ffdee26d96270cabf5bf2e47223c2637796d3b76cad6e338492ece" }
"18/0"    = { layer = "V0", digest = "0781ecf612e5631c4824c2235f8a6ed58b3edabca7d641c559110dc3f4164a6b" }
"19/0"    = { layer = "M1", digest = "0b519a00c22eed768e7573c4f257ee620d9e754eb05c4f9997c4f2b7f65d6e39" }
"19/251"  = { layer = "M1.PIN", digest = "3053febfcd33ee0485f2d519912550adeb2db22bf7d83e0606342c2bd264aabd" }
"20/0"    = { layer = "M2", digest = "ad80095736eea104f3c4739c849a03064170edce4d39c123afe4697e09686ae6" }
"20/251"  = { layer = "M2.PIN", digest = "3ed85921d016ee008fcef7cc6c8c8f38e227739e7ccbfc08e32f62f3778a6742" }
"21/0"    = { layer = "V1", digest = "4461c484241a644fedbf4f3cd4887838174630ec72b81035fe8807da17fec454" }
"25/0"    = { layer = "V2", digest = "3ec276a5001f37ed6c1af4efc235c2056dedfb468397df771753a2e6311238c4" }
"30/0"    = { layer = "M3", digest = "a5f50f0c4e8848818373a713aa5d2cc53bfa6f95f4ccad5d891ee6fafe01f343" }
"35/0"    = { layer = "V3", digest = "e006b68ddeda86290274efd41864c51f6ddf4f8d9f74de0fc236923ed14697b2" }
"40/0"    = { layer = "M4", digest = "d8405f86e136c91f41e2e15687d40f9156e1712a08060d68c8684424ab769059" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "2fd8d5a427b7480cfb874e1e438b523f39c4f1b55689d13efc7e587cd17667bb" }
"50/0"    = { layer = "M5", digest = "7ccc5f42345b45185784cd28bf3eb3378a1f2a3484ebec278b518108ab7e6110" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "04755e53afa80bb7c421085745ebc98d97c0a14fec319ac0116538f85901d054" }
"60/0"    = { layer = "M6", digest = "ad5d02f78d4c933abc65cfe507bd1e093b413525024a72ecd761ee86b8ebee0c" }
"65/0"    = { layer = "V6", digest = "405a6f40df6a0d2f22f67f310b8738b312489e3f8e08d5cf2cc4486509259f44" }
"70/0"    = { layer = "M7", digest = "b5e7779f5e28957615fbedecf9c4f06809842b41c550be04c1e5422f315ef260" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "b8df3d7fc33b450545ccf227df6a87b4e2fa6b03a444a0846e893201082e14c2" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "9adc81d7919fbfe61097f8e6fca150761d7e85ba8dcf5ad0954fa68d042d8b6d" }
"98/0"    = { layer = "", digest = "aa059fa43ff5810a63af2eb35ced47acf1a910f8fe3a05be36d1c326bc073760" }
"100/0"   = { layer = "BOUNDARY", digest = "19953a9d436dc786716218ebd721516bdf3031a7bd2eaa8a0f1198cd5c1c61d7" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
