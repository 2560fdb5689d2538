# ==============================================================================
# release_1.5_second.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "d2ef79d5869d6cc1d37fd2e547fbfc7e07b7193b"
configuration = "second revision at metal revision 1"
target        = "metal1-layouts"
make_args     = ""
flow          = "second"
chains        = "build/east/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/east/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/east/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "c08b779c2a716f343ba0d9a50d2397dde4e6be825a5a18624ba1bc66d0b5f8bb"
places  = "4747ff9a5e626241dba448948e53dd56ee21322358e14e2c52d70e9e6637d31a"
fill    = "889aa7a440eaa0ba7af00ab16c200bae96989b71da0ce4eca2901f5add21a4bb"
routing = "0703c50e2401c3be7f57dffdcd4c54914483e24cfc1038864f7107030a2598c8"

[count]
cells   = 63745
fill    = 66573
nets    = 57917

[gds]
"1/0"     = { layer = "", digest = "8b671e2d666af4780a5bb85c5a580761810bb6157c40a83b5b87d7623bb26a68" }
"1/251"   = { layer = "", digest = "c171ddd926a8ade71ee310e6a991583ecfdfbff43c3b1402cb8d9168d52f936b" }
"2/0"     = { layer = "", digest = "6ba280b5c83851487f003876263e74bf5fe6c652a3f9bd51ecfefd751872ff0a" }
"3/251"   = { layer = "", digest = "3262fd42d80f5d07b0ee503af80a04f879185bb2672072cdca553146a960d8ee" }
"7/0"     = { layer = "GATE", digest = "dfa421a9662696d9d5e4ad9bd86774a4f5ab33d046a716c3f7218407e35b858b" }
"10/0"    = { layer = "", digest = "4c970a73b0e5cfd473043031f99c69b2259c0d84a6a76214bcc7630b76c4b82a" }
"11/0"    = { layer = "", digest = "86e883620805a9727c6956ee4dfa4aee30712c65c86dd85f2071db47bce4bd1c" }
"12/0"    = { layer = "", digest = "2cd387bae2bed612717137bdaefedaa6c4b51d5454b37573391e2c27ca32364e" }
"13/0"    = { layer = "", digest = "cef86ef88f1fe0ff9f26f1e4fe8d70e968b44dac75f0a82a6d5fa1fbafdc2593" }
"16/0"    = { layer = "", digest = "058742e5f3db467ce2d0fb160641d05aafd26f981c4f7c531e0e48bedbe12157" }
"17/0"    = { layer = "", digest = "56bc15f7297676b0ce4b59c5edccc40f0160e7dc9702451c0991781c7a8f69db" }
"18/0"    = { layer = "V0", digest = "9a31b88129c0ff354408405ab7258aa6d47045c4256ce79750c4492dc7654f2e" }
"19/0"    = { layer = "M1", digest = "cf9e8f81ee2e42a2ac9fa6c04fe44688acfe78b192cb395c7411e3143a9cd8b6" }
"19/251"  = { layer = "M1.PIN", digest = "dbf2e4e44aa16b54773ab1c8e06d27a36c29c5eae4e515f0598ea2588d94b9cc" }
"20/0"    = { layer = "M2", digest = "d685ac1f6517e82752081c7b52c77bde3811573408ce60d2ed4e27710c638b3a" }
"20/251"  = { layer = "M2.PIN", digest = "10088474c68795500ec9258030e9956fd45f0e6accefbb4764d8a61f00efe5f2" }
"21/0"    = { layer = "V1", digest = "5f67134879d078605c041f572d7f2d2795c3019d2dd2ed77d3aea0ca75195a1c" }
"25/0"    = { layer = "V2", digest = "6b27a2beb0543ac2fa922b4cfb7a26ec884605e4f88567b27b2128a3719ac5b6" }
"30/0"    = { layer = "M3", digest = "531a265d124745aab568ca7870afeb557dbb6b0186b4a24d6f0674a096b4f1ec" }
"35/0"    = { layer = "V3", digest = "04a485d886a0ecfe6ccb7401c7635b89d7237f95e37ac8626578958a36a2c277" }
"40/0"    = { layer = "M4", digest = "11a6d009833b9bb606ebd7eb3a16af158774740611660aa883e5dde560252838" }
"40/2"    = { layer = "M4.LABEL", digest = "1565187bd66a3dc314c7b85c0662274d33644ece277ab864c7153bd3082ed96a" }
"40/251"  = { layer = "M4.PIN", digest = "909a65d2338396d443edf7c95e18e569f7c667e8a2488c7f30c9f27a370a9e82" }
"45/0"    = { layer = "V4", digest = "3fb579d74648ab66a6d278cfc9c6ba790a08281ea01cda91b595f438f720da5e" }
"50/0"    = { layer = "M5", digest = "a8bcdd2a12e80c2ca4e1a969794324b657e8f85c11caf7c1935bab503638461f" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "99f4598f2b8191e101423e5b770a55b27352641b18b022e6c62ec28ef4f0d553" }
"60/0"    = { layer = "M6", digest = "7fe35562caef6d71069a4f49a9ae63268786eefc7b8b68c8ebce29cf27b6c1c6" }
"65/0"    = { layer = "V6", digest = "a7376db1c3f6d7bf1f412ce22cdebe85bc55adea6ca3fcbcef4604d0f1766d09" }
"70/0"    = { layer = "M7", digest = "231de072fb7b86075e9e89f6c37dc9bb8d4af2ca4e9e47f0983544d40c551037" }
"75/0"    = { layer = "V7", digest = "e26d6018ef22e97debc279fd699dbd9252a5810fb715fdbed28e4b4f093d900d" }
"80/0"    = { layer = "M8", digest = "d9b8c3b228752485adbacd4b9d8a1dc2d32fc553cb7515918bc9a4c6c59ec56d" }
"85/0"    = { layer = "V8", digest = "d07560726cf34d0694e1d950471a432fa96ede5fb88d72edca4bd85e01fbc908" }
"88/0"    = { layer = "", digest = "b3a9fcf2de16a81d129bb0f5bcfacbcd6444bcd11103af7b37a63cf348695037" }
"90/0"    = { layer = "M9", digest = "9fb9c7e232287a63d1b36053a7e4f81f7a865f8ef00adec205de971b1d908f62" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "465f0611f508c74146fb32ee49a870f62e851bcf0dcb8dc392e4bd4a455a42b8" }
"97/0"    = { layer = "", digest = "85a7f879769aeddd47d78f737ea3b127fc8a25a7f67aab98d16673c885c19cd1" }
"98/0"    = { layer = "", digest = "51ff3d7b009a83d951db8d024c995b7cb5650337e6780971328ed09ad8f4d484" }
"100/0"   = { layer = "BOUNDARY", digest = "1d3907a04828cde3f0081dfc6b9f1c4a3a15a642ce71db8ef2170c55cbf2e61d" }
"235/0"   = { layer = "DIEAREA", digest = "21d5357e3760c2f85f662bb65eef91d5a5a992f8048017dc4a3a5cc1f00bf01e" }
