# ==============================================================================
# base2_4lane.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "f44e8c14aeaea2a4a9a6bc0fc4c6a59ca75f3405"
configuration = "four-lane derivative"
target        = "final"
make_args     = "GRADE=4lane"
flow          = "4lane"
chains        = "build/4lane/results/asap7/ctb/base/scan_chains_cts.txt"
routed_def    = "build/4lane/results/asap7/ctb/base/6_final.def"
final_gds     = "build/4lane/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "a40c6b506278fbcf4e60b33770e4deb5c04f75754849a42802e22af6b05c16a9"
places = "6b3f34621c5e864a07e8c7013c3a733ef65f156fe461610832c3032511c7edc4"
fill   = "1e71a42c35fdbd052b80493420dc2ba08768a0d02a5eca579d53af67d69c81d5"

[count]
cells  = 79786
fill   = 88206

[gds]
"1/0"     = { layer = "", digest = "fdd17c707c2c2eb461485fce558551a0515eaef04b463a97c1d5c53527cc8eba" }
"1/251"   = { layer = "", digest = "f4fa2902de4b44740c7748a680849cdae2788dc268a4e89e8ad29445667ace38" }
"2/0"     = { layer = "", digest = "8cd6e6bcc4763c1659f51c0f6157a7c1c1332051486eb3e0fe94c94b0b00b881" }
"3/251"   = { layer = "", digest = "286b93b4fee11b55684524106d559d539ab26fa574196a64e9d2fdf780e446fd" }
"7/0"     = { layer = "GATE", digest = "5d38f3a4426bcd8ff0865a3fd1bb8430a0e7bc711eb8e013126e5f74eb58c815" }
"10/0"    = { layer = "", digest = "9f599c9eae9a855af532ef8efbfa87b7b1926acb42c619b1e3639e32bd0e5a8d" }
"11/0"    = { layer = "", digest = "6d1712de11b8d3b8f4c0d1a0999fef32bedae1611fcc22ec4a7ceee407f20a65" }
"12/0"    = { layer = "", digest = "98a1dab79178f14241465c9a769577bec62e04338741a2f666f4fc97e13b6d5b" }
"13/0"    = { layer = "", digest = "f650bb3bc23b52e8e8c9a9e589f41154a9146652fc29479ce1564cd3515d6171" }
"16/0"    = { layer = "", digest = "08e459a8c66de8ad26a79ea04213ed515055f118bf5cb80d82feb85cb8695f2f" }
"17/0"    = { layer = "", digest = "f5d1a7bceafb1a7ac93eefc5d097ca328ea40051c1452ad4768c310c6be6f6dc" }
"18/0"    = { layer = "V0", digest = "cfdb17cf15c8096aa592f629de16bf310b62fd865e0e65660710339801f171ce" }
"19/0"    = { layer = "M1", digest = "e478050ac5f3ce2e1b5779a9b7becf4d35a2790dfdac7a334fd0624da27f0672" }
"19/251"  = { layer = "M1.PIN", digest = "fda23cafb69c7d94b9aa4eb998cd74a487664070957a964ef6d6f83f7a772b1e" }
"20/0"    = { layer = "M2", digest = "4bc220d96c378ec447dd5211d721a99a2c42a4d603ee49c314f22cfcf91efb8f" }
"20/251"  = { layer = "M2.PIN", digest = "09b8e0fed2c433a67aa0bbdc6729098d53396076c3d4467a9be970e2040ec212" }
"21/0"    = { layer = "V1", digest = "1ca3c174d3d2f9b525ec28e8150f3473919a1df14f5808eb9a6529e7fc657b0c" }
"25/0"    = { layer = "V2", digest = "98a00825995dd97d7b0a783840ebbda4e829c926c2e8322f244ff03e21d4234b" }
"30/0"    = { layer = "M3", digest = "f60ec515e0ad39320271864418ce00be82d7fd2f988c5c4ebb37aba0a562e220" }
"35/0"    = { layer = "V3", digest = "a04332c96de70d8bd9e272f34d3548e990d33ffefae39a023e6f88a24c581a6c" }
"40/0"    = { layer = "M4", digest = "8d4c0c542f2f5e5e2f41047029194613d5dfae752745feb4462be55b110f1eaf" }
"40/2"    = { layer = "M4.LABEL", digest = "dd875223716619dce16c98ae220518dba255004cc902b2bcd875bf9b61ed63af" }
"40/251"  = { layer = "M4.PIN", digest = "6059f34a7c238979f3aa4c9924cf510f9404be05078277f1ef46984e807dfad2" }
"45/0"    = { layer = "V4", digest = "0923cc87be97e0d7504b8858ec5f46ad97fda0a989d8ce3a21bc2f2f5ec33de4" }
"50/0"    = { layer = "M5", digest = "ca16f4f00369183f512fbc3dda6061ffcd425c4c26be9e559a15608dd0f34d22" }
"50/2"    = { layer = "M5.LABEL", digest = "91248925b869e0869b0c4faa18619b2d201a9431f5085dfa30a5855be84ed389" }
"50/251"  = { layer = "M5.PIN", digest = "26f8cbc33039a7a229f8e06fb3bcb65ffd48a86aff9b5c075c910aea3b11a810" }
"55/0"    = { layer = "V5", digest = "8512b6b515296894327ec9ffbeda15bf7c37321301394f550d3c267290c55403" }
"60/0"    = { layer = "M6", digest = "e127ad43c7472f97aed7bcb8bc1eef8e7971f59f80139d6e6267571475b85cd4" }
"65/0"    = { layer = "V6", digest = "e731b44ebf002bb7159c5c1c537d913c07e289429398b9aa6eb86518459eb05a" }
"70/0"    = { layer = "M7", digest = "40c3b13f9001a958a355d4329e3e1c49ea21b3f9e5554956915e2a89cf73f3b4" }
"75/0"    = { layer = "V7", digest = "8e6b35529b46034f07a5795d411ca8d4decfdec640b6579fa75cfe28c9222a6a" }
"80/0"    = { layer = "M8", digest = "29ce6a0ad278b8c6049a974795721676a104d04d912f5ce231437cae19e9cb1b" }
"85/0"    = { layer = "V8", digest = "95a068e611c33522489b5eaebe2f56037798cb132eabbf8da0e0548e23c9f4bc" }
"88/0"    = { layer = "", digest = "184ca2a35dbefb7668aa58938d10ddcec57a178e190bc52aff0cc0a420e12927" }
"90/0"    = { layer = "M9", digest = "8badd92bea70e2614f9ed7532e7c0f71dff67fdf26abdeb95df3fd5dcc18ea1b" }
"90/2"    = { layer = "M9.LABEL", digest = "0452735a0ffaa6789515d25a11b25347b9206bd545697f14f1962f6276876c5b" }
"90/251"  = { layer = "M9.PIN", digest = "d9044d9d1a64b30f630197976675bb1e2394c64fbca6f8a2feebd541b2e97099" }
"97/0"    = { layer = "", digest = "1233c2262e777f4cc67d056a929342cf25f42eada9866b9f7fb768cc53d0dea8" }
"98/0"    = { layer = "", digest = "301886449d8b68f2324058f020c07237fb9097ffc8ba78e3922bb372fcf18f97" }
"100/0"   = { layer = "BOUNDARY", digest = "aecde80504ef6402c67a94b3d14ce32b0c1323ec808af6d429bbe26c2b79a50c" }
"235/0"   = { layer = "DIEAREA", digest = "5fa86735e8b153768886f0e67470f0d51df524463b5a823bb540b096e23b282a" }
