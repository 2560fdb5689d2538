# ==============================================================================
# base2_metal1_first.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "0c350b5de8a7d7aacddc3f43bba82202ac340f7a"
configuration = "first revision at metal revision 1"
target        = "metal1-layouts"
make_args     = ""
flow          = "first"
chains        = "build/flow/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/flow/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/flow/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "e2ca6205c1d16bc3b59dae9317a553dfd678a9859761afd3bbcb3d70e2742e88"
places  = "228238d21bac937f2e0ab7e7fb63e0253ea09b1687100085c8f35ae9dafa0cab"
fill    = "d846a2df2991b4b103b93ecbe67e7bacc3db5bd659b9351031ad0e36a2f3588e"
routing = "c6eb20a165ce2dd381c44b14175d2b0a22188c6d684d8ffd054ddb81f67d532a"

[count]
cells   = 61646
fill    = 70076
nets    = 55645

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
"19/0"    = { layer = "M1", digest = "3ef82a015a9641373ad895299940fa31aa989aa369a97c6e26d933131e88e784" }
"19/251"  = { layer = "M1.PIN", digest = "3053febfcd33ee0485f2d519912550adeb2db22bf7d83e0606342c2bd264aabd" }
"20/0"    = { layer = "M2", digest = "a40e4ed44e23bde3c9cfea260c64971a8790b3a7d9cdaac4ef1c10214d3780e5" }
"20/251"  = { layer = "M2.PIN", digest = "3ed85921d016ee008fcef7cc6c8c8f38e227739e7ccbfc08e32f62f3778a6742" }
"21/0"    = { layer = "V1", digest = "e141b4aad0d1fa8da73ffad6edbcb626b1da061737a5ebe97b0435453f4c3bd2" }
"25/0"    = { layer = "V2", digest = "6b64e392c6ac9d69ea6d7c9a4e368ceedfb09bce0007f2a9185ab2e6d811ec0f" }
"30/0"    = { layer = "M3", digest = "af32e351d826cb04da52f2b1edcdadb6b95409d94bbe1e2ee5500c0ebde50a8d" }
"35/0"    = { layer = "V3", digest = "ad896f235e2c8dd0cf6bfcb909ea58a1e906368f81a4f07db92838ededb4c744" }
"40/0"    = { layer = "M4", digest = "bee1078c7dfb57d54dda65b6048c601d7d0b85ee49f86982bf670d772e077ca7" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "3b73ab6a8863f71c486c161f3fb0d0cb05ede4f646712ed14ecf89a5537dc5a5" }
"50/0"    = { layer = "M5", digest = "04227c630540e219705b0dda73290019db5d61cd923de6c556976553f2d3ffec" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "f73f2df15f155ecd800c6033b0cf871a7da310537cb8f72b042f26cdb668f408" }
"60/0"    = { layer = "M6", digest = "2fa98552991d7b6c15bc3afa22bd8c07dd2e264cfbbb1c0a833ad5b9519765cd" }
"65/0"    = { layer = "V6", digest = "2ec45389803ff81faaff82c13f1d1e571e280f7bf7f006010c30b6e9c4d4d594" }
"70/0"    = { layer = "M7", digest = "be1428bea4548175637586d49016ae92004c1380ca92fa86f704a30d1a01930b" }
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
