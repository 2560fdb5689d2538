# ==============================================================================
# start_ctb.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "516fe79ea1a02b18cf160c5f293dc644de8b922a"
configuration = "first revision"
target        = "final"
make_args     = ""
routed_def    = "build/flow/results/asap7/ctb/base/6_final.def"
final_gds     = "build/flow/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "ba4ef95fed0a4f140bc715e80269fff7db1b6c0c769e48b4b87916b4915d4582"
places = "6177b228302d425c596f34e9d36815b211db9fb5c50aae2b7df718d436cd18fe"
fill   = "76aede5ab75bf00302036d1cbf7c8db068a7db44667581f38bfdecf3aa150002"

[count]
cells  = 60894
fill   = 71596

[gds]
"1/0"     = { layer = "", digest = "27ab16ae17f542f2ec77d6848bd519b8b8835cf11afc53d17fc2c6ca5c17ea48" }
"1/251"   = { layer = "", digest = "43c3b7ff9b99f213c263d52ce5d1c6d5962e574ca09a410783cd025de736f725" }
"2/0"     = { layer = "", digest = "ea3363ec332f37a62b68fdd5b3d473b6f3ac9999ea1ad3a5e30e96bd484ca780" }
"3/251"   = { layer = "", digest = "4237f23e9c6930962c3de599f898c25bcbfe633a4051b8e009530fb8d60a083f" }
"7/0"     = { layer = "GATE", digest = "d0304d35c39d2309d30fbad263ccdc7cb33c63421f5041db33a04f3b770d5c4f" }
"10/0"    = { layer = "", digest = "385c5cab60c3c8335168977a6a096f2ffb526e49b46ea0dc409fb391d0802335" }
"11/0"    = { layer = "", digest = "daf3afaf141d666c8c2a8f1f8c9e9177de5a371d8ca7b890573c2bfa3dc2ce46" }
"12/0"    = { layer = "", digest = "e2c63a7c6a9c1a5fd0f901833570221bfaff16a1028b62f6bc5f75afce355384" }
"13/0"    = { layer = "", digest = "e40d26e5fb2e7b3cd54985622fd2719d732c858979dce86977f7679c83179390" }
"16/0"    = { layer = "", digest = "981945e12c956727f7111dc2817c3ec4d6e8ad4f540871668516c94e1e2161bc" }
"17/0"    = { layer = "", digest = "6ba01898aff70a0686f3f53396ef403384cf05e8669f51f2451ea0108eb71d6a" }
"18/0"    = { layer = "V0", digest = "e4e4655a35f9243f54192249b6ad0a6dd7251299677919dd58a1bf8913e15b12" }
"19/0"    = { layer = "M1", digest = "9e19a78092bee12ba61155544f5a2aa7c8d042cef73c260f084448f3665b80a5" }
"19/251"  = { layer = "M1.PIN", digest = "90a90a7dd7e0e04678885f8216ae2c06b9a7227e6c25efbbbc604a50bb4cc1b4" }
"20/0"    = { layer = "M2", digest = "0fe0b7c67dd89dc1bdab3aefbeefe7a2baa7f33715316ea5da20c29c4cc45eac" }
"20/251"  = { layer = "M2.PIN", digest = "a61e6a1810e9a3b10d55bd64abab40ffe5c307b02eee8471d9ae0aced9a92540" }
"21/0"    = { layer = "V1", digest = "3306e9b034d0ae016b05f8771b8f1f28f599b4e30a6b27962ce1458715fc0360" }
"25/0"    = { layer = "V2", digest = "e9b3da878bf627696a2f184754858ef6848cae3d5dba274fe7398b2dc230184b" }
"30/0"    = { layer = "M3", digest = "05f204a4a80ef9147c4b4338d6f4c352118562d8b77b3c75a3244503faa09431" }
"35/0"    = { layer = "V3", digest = "5e9e6bbbd999068a6030623ae73b2861368d3a5fbf414fc54b50f71dcfc0233f" }
"40/0"    = { layer = "M4", digest = "bc5f6dd4f999e6f2d011f16c78b49197de0f4d6912c40bb9f3f6eda164181c1f" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "349ef0e446352a789c25da1d464c5f4f2f6634907d8fb1faa9564140450d61d7" }
"50/0"    = { layer = "M5", digest = "9bc203dcb9a77afc06040abaf05a8764f13ea4976dcfff3a80f0525fb477b5e5" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "ce6834d24b85c2b37a459288434d2afb6dd7934f2248ac2123d734c39a607758" }
"60/0"    = { layer = "M6", digest = "3b1ef51cf347a785c0d4835e7adb5b6e1d5b6a9c430acf2bf35e82e83e80d23c" }
"65/0"    = { layer = "V6", digest = "6ccc7d5e7e60f98a96801dd12fb652d618e73f8e20f77925c50309225545a992" }
"70/0"    = { layer = "M7", digest = "845a60cb7ed42f557c8d98e9a748cddc6a2c99b08d0df029ce0d0c0937847799" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "3514f99b1c1eb8afb4ec05a1e4c7de7918c18730d202d7984a35bf1c652310cc" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "5977cf938f6fb9aef1df37d64a39d09cfb9fe819b15219301d7628624326664c" }
"98/0"    = { layer = "", digest = "07543a71527d671b08872e1e1d390f02849a4e96f528c8a86921de14e5e24561" }
"100/0"   = { layer = "BOUNDARY", digest = "9772aa652895f5ad6b8a840878828ec8f936bdb22d78d43f9af6cf242cc4fdd3" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
