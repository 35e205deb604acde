{
 "run": "release 1.1 run: make signoff on a clean clone with an empty build folder; the layout sources equal those of the release commit 8af36eb (tag v1.1)",
 "commit": "86e6619582b83563cc9eee57297dba79ad9231af",
 "klayout": "0.30.12",
 "gds": {
  "cluster": {
   "top": "lid_cluster",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 5804016,
     "digest": "e50fbd6ea084124a5c6ca7a54650a983402611224fc8473a751ed4ff71976625"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 4429786,
     "digest": "19078a2c6d67fb23a2364166b7067dd7f9d26805e9bb9ab3a530c008415fca1b"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 11622283,
     "digest": "4583890561e83c4c245b96eedfd32a3bfb974f2df8c926ba59886a31ed1e2e18"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 8982617,
     "digest": "900cb2f14e137b68a79989efbb633df09ab52274e92ddaf921e5876957ac2438"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 913650,
     "digest": "40a450fb8464f9dfde37070d97e52c59ba504317e95ed805fa8ac0a1ae122e21"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 666070,
     "digest": "8ce868f10aa88cbbec03ce6d418fa3be4ec6fcea2274f12a042c08268eec15cf"
    },
    "8/29": {
     "name": "Metal1.res",
     "stack": "back end",
     "shapes": 160,
     "digest": "ad1c7ee305183a6652d34fea487630365570e2bb2c5577a6a5556959e1cd8dd8"
    },
    "10/0": {
     "name": "Metal2.drawing",
     "stack": "back end",
     "shapes": 4373887,
     "digest": "d67e24741ab636a20d4d04bcd013f938c6d3df2afcdf5bfe5f8dba333c174b2b"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 3615730,
     "digest": "690d77102c609f0840301491699b2c34b5e46cb971aa801726fc9e9177731463"
    },
    "10/25": {
     "name": "Metal2.text",
     "stack": "back end",
     "shapes": 2299266,
     "digest": "b17dd13b16ce11d945c8abbd09720971ec2cc8b1d8c9e3ed5330bb1befbc98be"
    },
    "10/29": {
     "name": "Metal2.res",
     "stack": "back end",
     "shapes": 655552,
     "digest": "e59299c781aeb0389aacd4047581c24924b29b7d4c8cdc2160540442a1286063"
    },
    "14/0": {
     "name": "pSD.drawing",
     "stack": "base",
     "shapes": 1233656,
     "digest": "93f206fa9bf5c24dd8eeaa137f9622ff0889473f2d145e0848d6de1f91679966"
    },
    "16/0": {
     "name": "DigiBnd.drawing",
     "stack": "base",
     "shapes": 372040,
     "digest": "609e99f20a4fa3b557e27c5cd162247249914319d73b39cb621a8e1deac4ed4a"
    },
    "19/0": {
     "name": "Via1.drawing",
     "stack": "back end",
     "shapes": 3510700,
     "digest": "9202265dfd4ee2c970fc6c90b49503aae6b4d210d6d4e73f7ac09b60c44a94b2"
    },
    "25/0": {
     "name": "SRAM.drawing",
     "stack": "base",
     "shapes": 337536,
     "digest": "c0438a58576c1c451abee01c11c6af98ee1d17911e3f3015dfe8ecece41b75f3"
    },
    "29/0": {
     "name": "Via2.drawing",
     "stack": "back end",
     "shapes": 1736991,
     "digest": "a21743b22d4e969ed7bbefb709e654bc931c4a68f11f39d5f4824bd532b1c24e"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 1746541,
     "digest": "8e60db62ed935f26a84b4528a7dda053f5b470344f450e5274508d8de2275a69"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 1764472,
     "digest": "2086ffe35ff9e9c89a88de1c349caac62321bc37a1c64a1475c29d40314b33ee"
    },
    "30/25": {
     "name": "Metal3.text",
     "stack": "back end",
     "shapes": 1059960,
     "digest": "1c9d441376b5c9a4830fd57aaea62f62c0eeb2637ac102e7e02cc514df5535a2"
    },
    "30/29": {
     "name": "Metal3.res",
     "stack": "back end",
     "shapes": 331520,
     "digest": "20a7e24afdff9780d533cbf75c50d98ae032440fa7608988dd9efffdb1fb1b59"
    },
    "31/0": {
     "name": "NWell.drawing",
     "stack": "base",
     "shapes": 912500,
     "digest": "f65dfbb4dfcebb9a3c83c24047cc3a81529ada10b6739ceb7e4affd51a935090"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 912882,
     "digest": "84d3286be98ca272b17b497a34428631991af9f8afa83a25b146a9cd35ecf159"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 262665,
     "digest": "875a05ec006906d6f3655001a59811e6e81aa1e722530ba25c16056aa0e856c2"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 2080,
     "digest": "fb2988f56f29a3cb642f6e5b304fcaf4268bc5a827d70d1589d933b7bfef89ab"
    },
    "50/25": {
     "name": "Metal4.text",
     "stack": "back end",
     "shapes": 2080,
     "digest": "6b6cab2c1c073043571086e16d16b49c5f09ccbb5ca83a08dd64af2ba86b27a8"
    },
    "63/0": {
     "name": "TEXT.drawing",
     "stack": "base",
     "shapes": 3777480,
     "digest": "74f2b7d58153eded68a9bd4b17af9291f862d67a8fa3b8ea871ef0562d938d31"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 669193,
     "digest": "3dd1df3e6bec501aabdde3b519eac962c95a41a0b0a06f59bbfb12c1d162ae3e"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 95863,
     "digest": "dd6564ac17ae47329a758ab072c53fd662029b69ef35ebc583cf86c1fd1c71ab"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 112,
     "digest": "d06b8e9f859022b305fcfe2bfcff0e9904a8bca7aa72e32fc7eefca77ae57f17"
    },
    "67/25": {
     "name": "Metal5.text",
     "stack": "back end",
     "shapes": 112,
     "digest": "7e0ab6358a427e7c186c9d5ab128628e449642401467568d6bf12f8866a9d6ec"
    },
    "99/31": {
     "name": "Recog.diode",
     "stack": "base",
     "shapes": 776,
     "digest": "82cc6222756c2ad2abfd31208d1cc38b28a7e5500f252ce8837e1863a25cc604"
    },
    "125/0": {
     "name": "TopVia1.drawing",
     "stack": "back end",
     "shapes": 64036,
     "digest": "6e2357d9b489ced09d41d74ca9c887d10ba4fdbd91b04b4c19bee692d8ee33bf"
    },
    "126/0": {
     "name": "TopMetal1.drawing",
     "stack": "back end",
     "shapes": 18435,
     "digest": "986ac73b300e8453dd9329aceb418bb7b1ff5ab125208aa653cbcb9d2d56a553"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "stack": "back end",
     "shapes": 100,
     "digest": "ada3dd40c03be613d0c0782c08aa624cbdb1b47fd3789c4e6e385ae127b06fd5"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "stack": "back end",
     "shapes": 8,
     "digest": "b0f348ae1e3aac1bbd6a52899370a62d689e947436cf8fd37e2768411d620f22"
    },
    "133/0": {
     "name": "TopVia2.drawing",
     "stack": "back end",
     "shapes": 15598,
     "digest": "c903bca8dbd4d4d1b2b9c04f17ed338e1175571c1cdd88ccaca120c03f86dc3d"
    },
    "134/0": {
     "name": "TopMetal2.drawing",
     "stack": "back end",
     "shapes": 1517,
     "digest": "477f94a6fc501940b279b9476ecbcf94e739ce5912af2bf5433c2871629e5eba"
    },
    "134/2": {
     "name": "TopMetal2.pin",
     "stack": "back end",
     "shapes": 109,
     "digest": "02f55f657e8bb1284c182f67518c494b73d044c23302e90259992d36a62f71aa"
    },
    "134/25": {
     "name": "TopMetal2.text",
     "stack": "back end",
     "shapes": 11,
     "digest": "5f866ba1ed6fe1742a8baf40a0e842ee607f37b07de2a1efab113dfce697650f"
    },
    "189/4": {
     "name": "prBoundary.boundary",
     "stack": "base",
     "shapes": 238073,
     "digest": "41f9fe9cb3693c3dc7b933b2da8bc4a2597f63a1d6a65b8cb5c63e51f7a2ddc7"
    }
   }
  },
  "slice": {
   "top": "lid_slice",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 1182685,
     "digest": "52335e8ce7e27eaab56751eaa99217470e07bf003e43ee884e657b512711b38c"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 907790,
     "digest": "376a1b4f07c9f84537730c912d41b9a41b76e841329868894d5bbf4902bc5555"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 2359049,
     "digest": "dda54d563d507028f9b64aeb0b0adb64424ea33d51dab6144d92dbe2c334924c"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 1913375,
     "digest": "a46cf0df9e63458460b7596c87d25cdfb8a9b7baf7658da9e94831e419ad4126"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 178526,
     "digest": "75aa2ea33418bfa2d47bbc9c093560d9fc17dca0ba28403583f21818d8f6e105"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 133154,
     "digest": "e0c23a3101ed15119b6515e366468547dbac4fe88150884180e5cb96d98eeb34"
    },
    "8/29": {
     "name": "Metal1.res",
     "stack": "back end",
     "shapes": 24,
     "digest": "e0f5d4ae938b06e8cd02ac09020629c490a117f8acea7e99dd2c8ae2cae414e8"
    },
    "10/0": {
     "name": "Metal2.drawing",
     "stack": "back end",
     "shapes": 890434,
     "digest": "4f0cc8e81f2c34733e2cfe0269df1c47f01d43a5a53b66a04732b2222dac7f55"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 742312,
     "digest": "8efa562dcc27a31d9a031cd080b439c8376709b5ccc4455bb5b74d41790b1c6e"
    },
    "10/25": {
     "name": "Metal2.text",
     "stack": "back end",
     "shapes": 478056,
     "digest": "ee1e1e66fc66a918f0fc5315c2339131bfb1eda1cfa89ce5add7bbe960184fc8"
    },
    "10/29": {
     "name": "Metal2.res",
     "stack": "back end",
     "shapes": 131104,
     "digest": "cb3272e58d787e4d2877c45b6bb0e6e82485ce46d38fc453128280654c7fca66"
    },
    "14/0": {
     "name": "pSD.drawing",
     "stack": "base",
     "shapes": 255789,
     "digest": "27e73b86c7e429f3d01ceb932ebfbff4271c2833bd134bbc5bd393f1f9c43e48"
    },
    "16/0": {
     "name": "DigiBnd.drawing",
     "stack": "base",
     "shapes": 80830,
     "digest": "748701ae1a92d7ae9b2eccc99f39aa5fe12c65ab2a6df338f6de1b267a438685"
    },
    "19/0": {
     "name": "Via1.drawing",
     "stack": "back end",
     "shapes": 721786,
     "digest": "47f9b0e38fe3b8ae75d2b9860e7bd05f697f9bd1bfc77abbd4fc06191e4f4a5d"
    },
    "25/0": {
     "name": "SRAM.drawing",
     "stack": "base",
     "shapes": 74880,
     "digest": "6fa325e477f26f87ec03d48453d4972a56baf43806c110282685930644359db0"
    },
    "29/0": {
     "name": "Via2.drawing",
     "stack": "back end",
     "shapes": 348644,
     "digest": "4a0fe782fc6c335e9ff8873147420f518fc71a331342515d50d10ed9078d162e"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 363556,
     "digest": "a70d7020c77ada9c4c9d370257eb42cb1b51560a49a0d96c4aec37ab7efbab16"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 347560,
     "digest": "7cc7426a501a6dc22472166abe7da344a048f47282629d75c6f6885260b2db84"
    },
    "30/25": {
     "name": "Metal3.text",
     "stack": "back end",
     "shapes": 204584,
     "digest": "12eccd52c59f449e9f6424609f753c595d895a0bce44779c8f7b25cad509ca3e"
    },
    "30/29": {
     "name": "Metal3.res",
     "stack": "back end",
     "shapes": 66304,
     "digest": "b543c8aa2ab3efe4b0348fd55b0eef6932bf65f94634b9d70bf8158c5a9501b7"
    },
    "31/0": {
     "name": "NWell.drawing",
     "stack": "base",
     "shapes": 193851,
     "digest": "39fdcbf553aa87cc01f8a554c4bd7a446595a4507e72b9648f9a364e4ae156b3"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 177552,
     "digest": "a779085b990f40deca6bf58a07d466702db99ec451117600b2b1c39b4b8a4671"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 54266,
     "digest": "91d4deec7b89dbcf07d3725f52f5b8411293cba5e4373cb0db1bb1fa5500fe8f"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 400,
     "digest": "77e2c7f489cfd657872d2483394e98effb438e47e091e2ee36c0989bcd4f6969"
    },
    "50/25": {
     "name": "Metal4.text",
     "stack": "back end",
     "shapes": 400,
     "digest": "781fb2474b6d676d9672cedb8a7ec3ae26d6d7c21989711d54f41e0951a23192"
    },
    "63/0": {
     "name": "TEXT.drawing",
     "stack": "base",
     "shapes": 796352,
     "digest": "9ec9861acbcf23ab1d5c0a8e13080cf33621fb096cbaed58a8324fe85f37ab23"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 139005,
     "digest": "cd4044746480529dcf6f922ea601ac8136443be19a08f5d0625b9f39038561ba"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 17797,
     "digest": "1b50d6a22358030c5fa09169d475cd118cebebab4c0f4b16ffafef24e4f81341"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 28,
     "digest": "22845b1d7a31619bbd10a2283ecb86f1dbd3e1eb7423680c709bf9cbc1796743"
    },
    "67/25": {
     "name": "Metal5.text",
     "stack": "back end",
     "shapes": 28,
     "digest": "fb1dcf17738e96d520e85891ce87f5b0dd20c1cd7a591d748840bfdd1cbb5f14"
    },
    "99/31": {
     "name": "Recog.diode",
     "stack": "base",
     "shapes": 80,
     "digest": "3263c783a59be0410ad5b64aba074423187d1e6cdc7573ae76195c3d006e00b7"
    },
    "125/0": {
     "name": "TopVia1.drawing",
     "stack": "back end",
     "shapes": 7616,
     "digest": "0ba645586b5bbb3d8fdb91b2fe6c2af1e4de3f9851635e5d49ffe554d3ddfc34"
    },
    "126/0": {
     "name": "TopMetal1.drawing",
     "stack": "back end",
     "shapes": 2658,
     "digest": "73cb395928994101721d9c60cc66a1b8a0ac5bc069391f51954c1560daa5e108"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "stack": "back end",
     "shapes": 25,
     "digest": "8758b16bad25c4838d3c87115824901628a91d8c23cd2515c48c20190ba76f28"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "stack": "back end",
     "shapes": 2,
     "digest": "d594d71c26ff896b773c80019d709e79214ad5cc363a713f9a473cadc4b0c349"
    },
    "189/4": {
     "name": "prBoundary.boundary",
     "stack": "base",
     "shapes": 45962,
     "digest": "9ca1cb75e320d4553286fa9233d1f58d68c8204a53d444ce06209d073bd35687"
    }
   }
  }
 },
 "def": {
  "cluster": {
   "design": "lid_cluster",
   "units": 1000,
   "die": "( 0 0 ) ( 2517120 2105460 )",
   "components": 54201,
   "digest": "10dddbf227e7ae02c36663f454ad2809a960341540a47dc1d6143c12d54f2ac8",
   "tile_um": 250,
   "tiles": {
    "0_0": {
     "components": 1378,
     "digest": "c0149c3bdfe2241f5c6245a5ec57473e84db3615a5fc36963d33040386b3cde0"
    },
    "250_0": {
     "components": 3779,
     "digest": "d61628a3f719ede0f72e36924ad47ed7d66d5ccce4f1a1d10613ec16a4ddb20b"
    },
    "500_0": {
     "components": 902,
     "digest": "5134a6563439031c6b43ec19a10884ef1f28f39ff1a5000ae7509dcc468f9a42"
    },
    "1500_0": {
     "components": 595,
     "digest": "de34166a0f374bbea48ae0a6a9b8e1c2cc2c8389440005027a90464b0d3c4777"
    },
    "250_250": {
     "components": 4418,
     "digest": "a534489de0da9de99f03f4a438cec3ce6a3fd3d07e75c463531af41f07b4c661"
    },
    "500_250": {
     "components": 1033,
     "digest": "e65e2e1a86144f57c9d771e362d399690d4d09052735d8d6ce2456b5bcd1a8c8"
    },
    "1500_250": {
     "components": 660,
     "digest": "155f503a50b220dd7647c1d632c95fea493af45d5b0970adf049a8404feee374"
    },
    "250_500": {
     "components": 4261,
     "digest": "1c72867ac34a390c7cba71c830820d41d838fa2620870026372486a153c15c33"
    },
    "500_500": {
     "components": 970,
     "digest": "c08cb826fe8c9f1627d33d6a455a750fcdc715d880a9ba86074e8adb1618634f"
    },
    "1500_500": {
     "components": 660,
     "digest": "4109b9e5d332ecec4b3e08c7df91c4690fe2885456876fa97f3e16a376ac62f5"
    },
    "0_750": {
     "components": 1,
     "digest": "12a492f1bb74194c935bf3aa3abded101227a9189236ea9fa3e7ba7acbb7de25"
    },
    "250_750": {
     "components": 3217,
     "digest": "b8c0959d338396bc543c53ee20d6c029ba7c32c6ef06a11fdadca6fd0a51212a"
    },
    "500_750": {
     "components": 996,
     "digest": "bceec32de3328eaae284d0e7ffec41ea42b338c01658a6e28bb015dd8ab3c79d"
    },
    "1500_750": {
     "components": 698,
     "digest": "7bba17c9f1d097eba72943ec613e12fa5ce12d2525bd44223840a004666c9e0a"
    },
    "250_1000": {
     "components": 3095,
     "digest": "772dbd1870f28e2bb13dc28525700db040a26c6976bad9fcb43b811c5085a525"
    },
    "500_1000": {
     "components": 1421,
     "digest": "b5161c0cad0ab35c20e037a9131b7274820d0d7c40310574bc26d499b48d4e31"
    },
    "750_1000": {
     "components": 583,
     "digest": "b8ddefaeba43f98553d50f4767b4602fc07c55707efc4ef4cae1d8d4bd5ee573"
    },
    "1000_1000": {
     "components": 546,
     "digest": "6b41bda4cc37dc24b096d075ef46cc38589f66542dc5a4197154b2de9adc864b"
    },
    "1250_1000": {
     "components": 527,
     "digest": "dca8c64ec26d821f33796b1c8d0a0a2d311d80044099ca7d424a305e8f523b45"
    },
    "1500_1000": {
     "components": 1152,
     "digest": "0dd7d09abaf2b6c938b8f6236fef06d583618e9d0498674ec2fe764df9ad8a70"
    },
    "1750_1000": {
     "components": 520,
     "digest": "98dc246766cefbe78075bb435e7d01b0773e922411ba129eacd1609cd3b6928e"
    },
    "2000_1000": {
     "components": 521,
     "digest": "aaccb4d05043b80df641225f53e18420edcf411a0208136ee0daeb100435a877"
    },
    "2250_1000": {
     "components": 519,
     "digest": "f67c7b4719996d38c9bd3f75c0eea541f1640092be14e69c4a11792cf5aec8a9"
    },
    "0_1250": {
     "components": 1,
     "digest": "7967e13004e76c4fbe0c1a252aff8a6fb1fa7483fce856ea0ef65a74441b2de8"
    },
    "250_1250": {
     "components": 4309,
     "digest": "51fb30be6fa6e0f3b10770035b1799c7a5f78972b2c078d02cc5558ec4821200"
    },
    "500_1250": {
     "components": 945,
     "digest": "3e4cb5a4dc024c0fd60d02e83bf1cb0972e0a96006c82b1c54276bc60d802d3d"
    },
    "1500_1250": {
     "components": 660,
     "digest": "7970d241f1271e8cac46e9ba56794e3bbde0fa500860836dac85785c9448abe3"
    },
    "250_1500": {
     "components": 4421,
     "digest": "4243dd42d92a75c67f6ab220effcfbb8680490bdce7c1f0039e0ce50bc6612c1"
    },
    "500_1500": {
     "components": 1007,
     "digest": "1e611fa670fa47b37752ba4c0940864b4d0f1c83d7444371747a10806f3d97f1"
    },
    "1500_1500": {
     "components": 660,
     "digest": "12e24ec44a579b007b4e86206f016f1460f0db02ef084d23eff75edb341ae818"
    },
    "0_1750": {
     "components": 758,
     "digest": "e52889d2858e3e7a221970dc3d6a8d0161d760d5ff7c29179b86a688b00aac21"
    },
    "250_1750": {
     "components": 4542,
     "digest": "446cc8831c71e07ba3180e37d69e5eacd502a3d6cba3e04c277d02237076fc85"
    },
    "500_1750": {
     "components": 1037,
     "digest": "454e5a0d280b42566dace4652e3ff3e24b2dc70e2928ad616fcb8109df7ae348"
    },
    "1500_1750": {
     "components": 673,
     "digest": "6807a1667baa864750a7bf6c560b072952c47f3b18ed6a7da3ad8dac0234b3a2"
    },
    "0_2000": {
     "components": 1157,
     "digest": "55589481d377101b05ae36b7e163ba46206089d33dc8a81b4c672802b7cb5d2e"
    },
    "250_2000": {
     "components": 1111,
     "digest": "d5a404587583e8fbd8d6b3f8e52b2f493c2c6a951c28b248de10ac84deb6db0b"
    },
    "500_2000": {
     "components": 278,
     "digest": "c1d75d7ae089dc812824d108a3eebab1068d3f3f9ac99a66de64501fab700477"
    },
    "1500_2000": {
     "components": 190,
     "digest": "cd44702df0f9dba95cca6cc2e9df0183c887bf48996630338bbe72f284d6e553"
    }
   }
  }
 }
}
