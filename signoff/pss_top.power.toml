# Supply feed points at the bumps, written by the power grid stage
[power]
sources.VDD = [["M9", 19.580, 9.115], ["M9", 19.580, 14.115], ["M9", 19.580, 19.115], ["M9", 19.580, 24.115], ["M9", 14.580, 9.115], ["M9", 14.580, 14.115], ["M9", 14.580, 19.115], ["M9", 14.580, 24.115], ["M9", 9.580, 9.115], ["M9", 9.580, 14.115], ["M9", 9.580, 19.115], ["M9", 9.580, 24.115], ["M9", 4.580, 9.115], ["M9", 4.580, 14.115], ["M9", 4.580, 19.115], ["M9", 4.580, 24.115], ["M9", 119.580, 9.115], ["M9", 119.580, 14.115], ["M9", 119.580, 19.115], ["M9", 119.580, 24.115], ["M9", 114.580, 9.115], ["M9", 114.580, 14.115], ["M9", 114.580, 19.115], ["M9", 114.580, 24.115], ["M9", 109.580, 9.115], ["M9", 109.580, 14.115], ["M9", 109.580, 19.115], ["M9", 109.580, 24.115], ["M9", 104.580, 9.115], ["M9", 104.580, 14.115], ["M9", 104.580, 19.115], ["M9", 104.580, 24.115], ["M9", 219.580, 9.115], ["M9", 219.580, 14.115], ["M9", 219.580, 19.115], ["M9", 219.580, 24.115], ["M9", 214.580, 9.115], ["M9", 214.580, 14.115], ["M9", 214.580, 19.115], ["M9", 214.580, 24.115], ["M9", 209.580, 9.115], ["M9", 209.580, 14.115], ["M9", 209.580, 19.115], ["M9", 209.580, 24.115], ["M9", 204.580, 9.115], ["M9", 204.580, 14.115], ["M9", 204.580, 19.115], ["M9", 204.580, 24.115], ["M9", 319.580, 9.115], ["M9", 319.580, 14.115], ["M9", 319.580, 19.115], ["M9", 319.580, 24.115], ["M9", 314.580, 9.115], ["M9", 314.580, 14.115], ["M9", 314.580, 19.115], ["M9", 314.580, 24.115], ["M9", 309.580, 9.115], ["M9", 309.580, 14.115], ["M9", 309.580, 19.115], ["M9", 309.580, 24.115], ["M9", 304.580, 9.115], ["M9", 304.580, 14.115], ["M9", 304.580, 19.115], ["M9", 304.580, 24.115], ["M9", 419.580, 9.115], ["M9", 419.580, 14.115], ["M9", 419.580, 19.115], ["M9", 419.580, 24.115], ["M9", 414.580, 9.115], ["M9", 414.580, 14.115], ["M9", 414.580, 19.115], ["M9", 414.580, 24.115], ["M9", 409.580, 9.115], ["M9", 409.580, 14.115], ["M9", 409.580, 19.115], ["M9", 409.580, 24.115], ["M9", 404.580, 9.115], ["M9", 404.580, 14.115], ["M9", 404.580, 19.115], ["M9", 404.580, 24.115], ["M9", 519.580, 9.115], ["M9", 519.580, 14.115], ["M9", 519.580, 19.115], ["M9", 519.580, 24.115], ["M9", 514.580, 9.115], ["M9", 514.580, 14.115], ["M9", 514.580, 19.115], ["M9", 514.580, 24.115], ["M9", 509.580, 9.115], ["M9", 509.580, 14.115], ["M9", 509.580, 19.115], ["M9", 509.580, 24.115], ["M9", 504.580, 9.115], ["M9", 504.580, 14.115], ["M9", 504.580, 19.115], ["M9", 504.580, 24.115], ["M9", 619.580, 9.115], ["M9", 619.580, 14.115], ["M9", 619.580, 19.115], ["M9", 619.580, 24.115], ["M9", 614.580, 9.115], ["M9", 614.580, 14.115], ["M9", 614.580, 19.115], ["M9", 614.580, 24.115], ["M9", 609.580, 9.115], ["M9", 609.580, 14.115], ["M9", 609.580, 19.115], ["M9", 609.580, 24.115], ["M9", 604.580, 9.115], ["M9", 604.580, 14.115], ["M9", 604.580, 19.115], ["M9", 604.580, 24.115], ["M9", 719.580, 9.115], ["M9", 719.580, 14.115], ["M9", 719.580, 19.115], ["M9", 719.580, 24.115], ["M9", 714.580, 9.115], ["M9", 714.580, 14.115], ["M9", 714.580, 19.115], ["M9", 714.580, 24.115], ["M9", 709.580, 9.115], ["M9", 709.580, 14.115], ["M9", 709.580, 19.115], ["M9", 709.580, 24.115], ["M9", 704.580, 9.115], ["M9", 704.580, 14.115], ["M9", 704.580, 19.115], ["M9", 704.580, 24.115], ["M9", 69.580, 59.115], ["M9", 69.580, 64.115], ["M9", 69.580, 69.115], ["M9", 69.580, 74.115], ["M9", 64.580, 59.115], ["M9", 64.580, 64.115], ["M9", 64.580, 69.115], ["M9", 64.580, 74.115], ["M9", 59.580, 59.115], ["M9", 59.580, 64.115], ["M9", 59.580, 69.115], ["M9", 59.580, 74.115], ["M9", 54.580, 59.115], ["M9", 54.580, 64.115], ["M9", 54.580, 69.115], ["M9", 54.580, 74.115], ["M9", 169.580, 59.115], ["M9", 169.580, 64.115], ["M9", 169.580, 69.115], ["M9", 169.580, 74.115], ["M9", 164.580, 59.115], ["M9", 164.580, 64.115], ["M9", 164.580, 69.115], ["M9", 164.580, 74.115], ["M9", 159.580, 59.115], ["M9", 159.580, 64.115], ["M9", 159.580, 69.115], ["M9", 159.580, 74.115], ["M9", 154.580, 59.115], ["M9", 154.580, 64.115], ["M9", 154.580, 69.115], ["M9", 154.580, 74.115], ["M9", 269.580, 59.115], ["M9", 269.580, 64.115], ["M9", 269.580, 69.115], ["M9", 269.580, 74.115], ["M9", 264.580, 59.115], ["M9", 264.580, 64.115], ["M9", 264.580, 69.115], ["M9", 264.580, 74.115], ["M9", 259.580, 59.115], ["M9", 259.580, 64.115], ["M9", 259.580, 69.115], ["M9", 259.580, 74.115], ["M9", 254.580, 59.115], ["M9", 254.580, 64.115], ["M9", 254.580, 69.115], ["M9", 254.580, 74.115], ["M9", 369.580, 59.115], ["M9", 369.580, 64.115], ["M9", 369.580, 69.115], ["M9", 369.580, 74.115], ["M9", 364.580, 59.115], ["M9", 364.580, 64.115], ["M9", 364.580, 69.115], ["M9", 364.580, 74.115], ["M9", 359.580, 59.115], ["M9", 359.580, 64.115], ["M9", 359.580, 69.115], ["M9", 359.580, 74.115], ["M9", 354.580, 59.115], ["M9", 354.580, 64.115], ["M9", 354.580, 69.115], ["M9", 354.580, 74.115], ["M9", 469.580, 59.115], ["M9", 469.580, 64.115], ["M9", 469.580, 69.115], ["M9", 469.580, 74.115], ["M9", 464.580, 59.115], ["M9", 464.580, 64.115], ["M9", 464.580, 69.115], ["M9", 464.580, 74.115], ["M9", 459.580, 59.115], ["M9", 459.580, 64.115], ["M9", 459.580, 69.115], ["M9", 459.580, 74.115], ["M9", 454.580, 59.115], ["M9", 454.580, 64.115], ["M9", 454.580, 69.115], ["M9", 454.580, 74.115], ["M9", 569.580, 59.115], ["M9", 569.580, 64.115], ["M9", 569.580, 69.115], ["M9", 569.580, 74.115], ["M9", 564.580, 59.115], ["M9", 564.580, 64.115], ["M9", 564.580, 69.115], ["M9", 564.580, 74.115], ["M9", 559.580, 59.115], ["M9", 559.580, 64.115], ["M9", 559.580, 69.115], ["M9", 559.580, 74.115], ["M9", 554.580, 59.115], ["M9", 554.580, 64.115], ["M9", 554.580, 69.115], ["M9", 554.580, 74.115], ["M9", 669.580, 59.115], ["M9", 669.580, 64.115], ["M9", 669.580, 69.115], ["M9", 669.580, 74.115], ["M9", 664.580, 59.115], ["M9", 664.580, 64.115], ["M9", 664.580, 69.115], ["M9", 664.580, 74.115], ["M9", 659.580, 59.115], ["M9", 659.580, 64.115], ["M9", 659.580, 69.115], ["M9", 659.580, 74.115], ["M9", 654.580, 59.115], ["M9", 654.580, 64.115], ["M9", 654.580, 69.115], ["M9", 654.580, 74.115], ["M9", 769.580, 59.115], ["M9", 769.580, 64.115], ["M9", 769.580, 69.115], ["M9", 769.580, 74.115], ["M9", 764.580, 59.115], ["M9", 764.580, 64.115], ["M9", 764.580, 69.115], ["M9", 764.580, 74.115], ["M9", 759.580, 59.115], ["M9", 759.580, 64.115], ["M9", 759.580, 69.115], ["M9", 759.580, 74.115], ["M9", 754.580, 59.115], ["M9", 754.580, 64.115], ["M9", 754.580, 69.115], ["M9", 754.580, 74.115], ["M9", 19.580, 109.115], ["M9", 19.580, 114.115], ["M9", 19.580, 119.115], ["M9", 19.580, 124.115], ["M9", 14.580, 109.115], ["M9", 14.580, 114.115], ["M9", 14.580, 119.115], ["M9", 14.580, 124.115], ["M9", 9.580, 109.115], ["M9", 9.580, 114.115], ["M9", 9.580, 119.115], ["M9", 9.580, 124.115], ["M9", 4.580, 109.115], ["M9", 4.580, 114.115], ["M9", 4.580, 119.115], ["M9", 4.580, 124.115], ["M9", 119.580, 109.115], ["M9", 119.580, 114.115], ["M9", 119.580, 119.115], ["M9", 119.580, 124.115], ["M9", 114.580, 109.115], ["M9", 114.580, 114.115], ["M9", 114.580, 119.115], ["M9", 114.580, 124.115], ["M9", 109.580, 109.115], ["M9", 109.580, 114.115], ["M9", 109.580, 119.115], ["M9", 109.580, 124.115], ["M9", 104.580, 109.115], ["M9", 104.580, 114.115], ["M9", 104.580, 119.115], ["M9", 104.580, 124.115], ["M9", 219.580, 109.115], ["M9", 219.580, 114.115], ["M9", 219.580, 119.115], ["M9", 219.580, 124.115], ["M9", 214.580, 109.115], ["M9", 214.580, 114.115], ["M9", 214.580, 119.115], ["M9", 214.580, 124.115], ["M9", 209.580, 109.115], ["M9", 209.580, 114.115], ["M9", 209.580, 119.115], ["M9", 209.580, 124.115], ["M9", 204.580, 109.115], ["M9", 204.580, 114.115], ["M9", 204.580, 119.115], ["M9", 204.580, 124.115], ["M9", 319.580, 109.115], ["M9", 319.580, 114.115], ["M9", 319.580, 119.115], ["M9", 319.580, 124.115], ["M9", 314.580, 109.115], ["M9", 314.580, 114.115], ["M9", 314.580, 119.115], ["M9", 314.580, 124.115], ["M9", 309.580, 109.115], ["M9", 309.580, 114.115], ["M9", 309.580, 119.115], ["M9", 309.580, 124.115], ["M9", 304.580, 109.115], ["M9", 304.580, 114.115], ["M9", 304.580, 119.115], ["M9", 304.580, 124.115], ["M9", 419.580, 109.115], ["M9", 419.580, 114.115], ["M9", 419.580, 119.115], ["M9", 419.580, 124.115], ["M9", 414.580, 109.115], ["M9", 414.580, 114.115], ["M9", 414.580, 119.115], ["M9", 414.580, 124.115], ["M9", 409.580, 109.115], ["M9", 409.580, 114.115], ["M9", 409.580, 119.115], ["M9", 409.580, 124.115], ["M9", 404.580, 109.115], ["M9", 404.580, 114.115], ["M9", 404.580, 119.115], ["M9", 404.580, 124.115], ["M9", 519.580, 109.115], ["M9", 519.580, 114.115], ["M9", 519.580, 119.115], ["M9", 519.580, 124.115], ["M9", 514.580, 109.115], ["M9", 514.580, 114.115], ["M9", 514.580, 119.115], ["M9", 514.580, 124.115], ["M9", 509.580, 109.115], ["M9", 509.580, 114.115], ["M9", 509.580, 119.115], ["M9", 509.580, 124.115], ["M9", 504.580, 109.115], ["M9", 504.580, 114.115], ["M9", 504.580, 119.115], ["M9", 504.580, 124.115], ["M9", 619.580, 109.115], ["M9", 619.580, 114.115], ["M9", 619.580, 119.115], ["M9", 619.580, 124.115], ["M9", 614.580, 109.115], ["M9", 614.580, 114.115], ["M9", 614.580, 119.115], ["M9", 614.580, 124.115], ["M9", 609.580, 109.115], ["M9", 609.580, 114.115], ["M9", 609.580, 119.115], ["M9", 609.580, 124.115], ["M9", 604.580, 109.115], ["M9", 604.580, 114.115], ["M9", 604.580, 119.115], ["M9", 604.580, 124.115], ["M9", 719.580, 109.115], ["M9", 719.580, 114.115], ["M9", 719.580, 119.115], ["M9", 719.580, 124.115], ["M9", 714.580, 109.115], ["M9", 714.580, 114.115], ["M9", 714.580, 119.115], ["M9", 714.580, 124.115], ["M9", 709.580, 109.115], ["M9", 709.580, 114.115], ["M9", 709.580, 119.115], ["M9", 709.580, 124.115], ["M9", 704.580, 109.115], ["M9", 704.580, 114.115], ["M9", 704.580, 119.115], ["M9", 704.580, 124.115], ["M9", 69.580, 159.115], ["M9", 69.580, 164.115], ["M9", 69.580, 169.115], ["M9", 69.580, 174.115], ["M9", 64.580, 159.115], ["M9", 64.580, 164.115], ["M9", 64.580, 169.115], ["M9", 64.580, 174.115], ["M9", 59.580, 159.115], ["M9", 59.580, 164.115], ["M9", 59.580, 169.115], ["M9", 59.580, 174.115], ["M9", 54.580, 159.115], ["M9", 54.580, 164.115], ["M9", 54.580, 169.115], ["M9", 54.580, 174.115], ["M9", 169.580, 159.115], ["M9", 169.580, 164.115], ["M9", 169.580, 169.115], ["M9", 169.580, 174.115], ["M9", 164.580, 159.115], ["M9", 164.580, 164.115], ["M9", 164.580, 169.115], ["M9", 164.580, 174.115], ["M9", 159.580, 159.115], ["M9", 159.580, 164.115], ["M9", 159.580, 169.115], ["M9", 159.580, 174.115], ["M9", 154.580, 159.115], ["M9", 154.580, 164.115], ["M9", 154.580, 169.115], ["M9", 154.580, 174.115], ["M9", 269.580, 159.115], ["M9", 269.580, 164.115], ["M9", 269.580, 169.115], ["M9", 269.580, 174.115], ["M9", 264.580, 159.115], ["M9", 264.580, 164.115], ["M9", 264.580, 169.115], ["M9", 264.580, 174.115], ["M9", 259.580, 159.115], ["M9", 259.580, 164.115], ["M9", 259.580, 169.115], ["M9", 259.580, 174.115], ["M9", 254.580, 159.115], ["M9", 254.580, 164.115], ["M9", 254.580, 169.115], ["M9", 254.580, 174.115], ["M9", 369.580, 159.115], ["M9", 369.580, 164.115], ["M9", 369.580, 169.115], ["M9", 369.580, 174.115], ["M9", 364.580, 159.115], ["M9", 364.580, 164.115], ["M9", 364.580, 169.115], ["M9", 364.580, 174.115], ["M9", 359.580, 159.115], ["M9", 359.580, 164.115], ["M9", 359.580, 169.115], ["M9", 359.580, 174.115], ["M9", 354.580, 159.115], ["M9", 354.580, 164.115], ["M9", 354.580, 169.115], ["M9", 354.580, 174.115], ["M9", 469.580, 159.115], ["M9", 469.580, 164.115], ["M9", 469.580, 169.115], ["M9", 469.580, 174.115], ["M9", 464.580, 159.115], ["M9", 464.580, 164.115], ["M9", 464.580, 169.115], ["M9", 464.580, 174.115], ["M9", 459.580, 159.115], ["M9", 459.580, 164.115], ["M9", 459.580, 169.115], ["M9", 459.580, 174.115], ["M9", 454.580, 159.115], ["M9", 454.580, 164.115], ["M9", 454.580, 169.115], ["M9", 454.580, 174.115], ["M9", 569.580, 159.115], ["M9", 569.580, 164.115], ["M9", 569.580, 169.115], ["M9", 569.580, 174.115], ["M9", 564.580, 159.115], ["M9", 564.580, 164.115], ["M9", 564.580, 169.115], ["M9", 564.580, 174.115], ["M9", 559.580, 159.115], ["M9", 559.580, 164.115], ["M9", 559.580, 169.115], ["M9", 559.580, 174.115], ["M9", 554.580, 159.115], ["M9", 554.580, 164.115], ["M9", 554.580, 169.115], ["M9", 554.580, 174.115], ["M9", 669.580, 159.115], ["M9", 669.580, 164.115], ["M9", 669.580, 169.115], ["M9", 669.580, 174.115], ["M9", 664.580, 159.115], ["M9", 664.580, 164.115], ["M9", 664.580, 169.115], ["M9", 664.580, 174.115], ["M9", 659.580, 159.115], ["M9", 659.580, 164.115], ["M9", 659.580, 169.115], ["M9", 659.580, 174.115], ["M9", 654.580, 159.115], ["M9", 654.580, 164.115], ["M9", 654.580, 169.115], ["M9", 654.580, 174.115], ["M9", 769.580, 159.115], ["M9", 769.580, 164.115], ["M9", 769.580, 169.115], ["M9", 769.580, 174.115], ["M9", 764.580, 159.115], ["M9", 764.580, 164.115], ["M9", 764.580, 169.115], ["M9", 764.580, 174.115], ["M9", 759.580, 159.115], ["M9", 759.580, 164.115], ["M9", 759.580, 169.115], ["M9", 759.580, 174.115], ["M9", 754.580, 159.115], ["M9", 754.580, 164.115], ["M9", 754.580, 169.115], ["M9", 754.580, 174.115], ["M9", 19.580, 209.115], ["M9", 19.580, 214.115], ["M9", 19.580, 219.115], ["M9", 19.580, 224.115], ["M9", 14.580, 209.115], ["M9", 14.580, 214.115], ["M9", 14.580, 219.115], ["M9", 14.580, 224.115], ["M9", 9.580, 209.115], ["M9", 9.580, 214.115], ["M9", 9.580, 219.115], ["M9", 9.580, 224.115], ["M9", 4.580, 209.115], ["M9", 4.580, 214.115], ["M9", 4.580, 219.115], ["M9", 4.580, 224.115], ["M9", 119.580, 209.115], ["M9", 119.580, 214.115], ["M9", 119.580, 219.115], ["M9", 119.580, 224.115], ["M9", 114.580, 209.115], ["M9", 114.580, 214.115], ["M9", 114.580, 219.115], ["M9", 114.580, 224.115], ["M9", 109.580, 209.115], ["M9", 109.580, 214.115], ["M9", 109.580, 219.115], ["M9", 109.580, 224.115], ["M9", 104.580, 209.115], ["M9", 104.580, 214.115], ["M9", 104.580, 219.115], ["M9", 104.580, 224.115], ["M9", 219.580, 209.115], ["M9", 219.580, 214.115], ["M9", 219.580, 219.115], ["M9", 219.580, 224.115], ["M9", 214.580, 209.115], ["M9", 214.580, 214.115], ["M9", 214.580, 219.115], ["M9", 214.580, 224.115], ["M9", 209.580, 209.115], ["M9", 209.580, 214.115], ["M9", 209.580, 219.115], ["M9", 209.580, 224.115], ["M9", 204.580, 209.115], ["M9", 204.580, 214.115], ["M9", 204.580, 219.115], ["M9", 204.580, 224.115], ["M9", 319.580, 209.115], ["M9", 319.580, 214.115], ["M9", 319.580, 219.115], ["M9", 319.580, 224.115], ["M9", 314.580, 209.115], ["M9", 314.580, 214.115], ["M9", 314.580, 219.115], ["M9", 314.580, 224.115], ["M9", 309.580, 209.115], ["M9", 309.580, 214.115], ["M9", 309.580, 219.115], ["M9", 309.580, 224.115], ["M9", 304.580, 209.115], ["M9", 304.580, 214.115], ["M9", 304.580, 219.115], ["M9", 304.580, 224.115], ["M9", 419.580, 209.115], ["M9", 419.580, 214.115], ["M9", 419.580, 219.115], ["M9", 419.580, 224.115], ["M9", 414.580, 209.115], ["M9", 414.580, 214.115], ["M9", 414.580, 219.115], ["M9", 414.580, 224.115], ["M9", 409.580, 209.115], ["M9", 409.580, 214.115], ["M9", 409.580, 219.115], ["M9", 409.580, 224.115], ["M9", 404.580, 209.115], ["M9", 404.580, 214.115], ["M9", 404.580, 219.115], ["M9", 404.580, 224.115], ["M9", 519.580, 209.115], ["M9", 519.580, 214.115], ["M9", 519.580, 219.115], ["M9", 519.580, 224.115], ["M9", 514.580, 209.115], ["M9", 514.580, 214.115], ["M9", 514.580, 219.115], ["M9", 514.580, 224.115], ["M9", 509.580, 209.115], ["M9", 509.580, 214.115], ["M9", 509.580, 219.115], ["M9", 509.580, 224.115], ["M9", 504.580, 209.115], ["M9", 504.580, 214.115], ["M9", 504.580, 219.115], ["M9", 504.580, 224.115], ["M9", 619.580, 209.115], ["M9", 619.580, 214.115], ["M9", 619.580, 219.115], ["M9", 619.580, 224.115], ["M9", 614.580, 209.115], ["M9", 614.580, 214.115], ["M9", 614.580, 219.115], ["M9", 614.580, 224.115], ["M9", 609.580, 209.115], ["M9", 609.580, 214.115], ["M9", 609.580, 219.115], ["M9", 609.580, 224.115], ["M9", 604.580, 209.115], ["M9", 604.580, 214.115], ["M9", 604.580, 219.115], ["M9", 604.580, 224.115], ["M9", 719.580, 209.115], ["M9", 719.580, 214.115], ["M9", 719.580, 219.115], ["M9", 719.580, 224.115], ["M9", 714.580, 209.115], ["M9", 714.580, 214.115], ["M9", 714.580, 219.115], ["M9", 714.580, 224.115], ["M9", 709.580, 209.115], ["M9", 709.580, 214.115], ["M9", 709.580, 219.115], ["M9", 709.580, 224.115], ["M9", 704.580, 209.115], ["M9", 704.580, 214.115], ["M9", 704.580, 219.115], ["M9", 704.580, 224.115], ["M9", 69.580, 259.115], ["M9", 69.580, 264.115], ["M9", 69.580, 269.115], ["M9", 69.580, 274.115], ["M9", 64.580, 259.115], ["M9", 64.580, 264.115], ["M9", 64.580, 269.115], ["M9", 64.580, 274.115], ["M9", 59.580, 259.115], ["M9", 59.580, 264.115], ["M9", 59.580, 269.115], ["M9", 59.580, 274.115], ["M9", 54.580, 259.115], ["M9", 54.580, 264.115], ["M9", 54.580, 269.115], ["M9", 54.580, 274.115], ["M9", 169.580, 259.115], ["M9", 169.580, 264.115], ["M9", 169.580, 269.115], ["M9", 169.580, 274.115], ["M9", 164.580, 259.115], ["M9", 164.580, 264.115], ["M9", 164.580, 269.115], ["M9", 164.580, 274.115], ["M9", 159.580, 259.115], ["M9", 159.580, 264.115], ["M9", 159.580, 269.115], ["M9", 159.580, 274.115], ["M9", 154.580, 259.115], ["M9", 154.580, 264.115], ["M9", 154.580, 269.115], ["M9", 154.580, 274.115], ["M9", 269.580, 259.115], ["M9", 269.580, 264.115], ["M9", 269.580, 269.115], ["M9", 269.580, 274.115], ["M9", 264.580, 259.115], ["M9", 264.580, 264.115], ["M9", 264.580, 269.115], ["M9", 264.580, 274.115], ["M9", 259.580, 259.115], ["M9", 259.580, 264.115], ["M9", 259.580, 269.115], ["M9", 259.580, 274.115], ["M9", 254.580, 259.115], ["M9", 254.580, 264.115], ["M9", 254.580, 269.115], ["M9", 254.580, 274.115], ["M9", 369.580, 259.115], ["M9", 369.580, 264.115], ["M9", 369.580, 269.115], ["M9", 369.580, 274.115], ["M9", 364.580, 259.115], ["M9", 364.580, 264.115], ["M9", 364.580, 269.115], ["M9", 364.580, 274.115], ["M9", 359.580, 259.115], ["M9", 359.580, 264.115], ["M9", 359.580, 269.115], ["M9", 359.580, 274.115], ["M9", 354.580, 259.115], ["M9", 354.580, 264.115], ["M9", 354.580, 269.115], ["M9", 354.580, 274.115], ["M9", 469.580, 259.115], ["M9", 469.580, 264.115], ["M9", 469.580, 269.115], ["M9", 469.580, 274.115], ["M9", 464.580, 259.115], ["M9", 464.580, 264.115], ["M9", 464.580, 269.115], ["M9", 464.580, 274.115], ["M9", 459.580, 259.115], ["M9", 459.580, 264.115], ["M9", 459.580, 269.115], ["M9", 459.580, 274.115], ["M9", 454.580, 259.115], ["M9", 454.580, 264.115], ["M9", 454.580, 269.115], ["M9", 454.580, 274.115], ["M9", 569.580, 259.115], ["M9", 569.580, 264.115], ["M9", 569.580, 269.115], ["M9", 569.580, 274.115], ["M9", 564.580, 259.115], ["M9", 564.580, 264.115], ["M9", 564.580, 269.115], ["M9", 564.580, 274.115], ["M9", 559.580, 259.115], ["M9", 559.580, 264.115], ["M9", 559.580, 269.115], ["M9", 559.580, 274.115], ["M9", 554.580, 259.115], ["M9", 554.580, 264.115], ["M9", 554.580, 269.115], ["M9", 554.580, 274.115], ["M9", 669.580, 259.115], ["M9", 669.580, 264.115], ["M9", 669.580, 269.115], ["M9", 669.580, 274.115], ["M9", 664.580, 259.115], ["M9", 664.580, 264.115], ["M9", 664.580, 269.115], ["M9", 664.580, 274.115], ["M9", 659.580, 259.115], ["M9", 659.580, 264.115], ["M9", 659.580, 269.115], ["M9", 659.580, 274.115], ["M9", 654.580, 259.115], ["M9", 654.580, 264.115], ["M9", 654.580, 269.115], ["M9", 654.580, 274.115], ["M9", 769.580, 259.115], ["M9", 769.580, 264.115], ["M9", 769.580, 269.115], ["M9", 769.580, 274.115], ["M9", 764.580, 259.115], ["M9", 764.580, 264.115], ["M9", 764.580, 269.115], ["M9", 764.580, 274.115], ["M9", 759.580, 259.115], ["M9", 759.580, 264.115], ["M9", 759.580, 269.115], ["M9", 759.580, 274.115], ["M9", 754.580, 259.115], ["M9", 754.580, 264.115], ["M9", 754.580, 269.115], ["M9", 754.580, 274.115]]
sources.VSS = [["M9", 72.080, 9.115], ["M9", 72.080, 14.115], ["M9", 72.080, 19.115], ["M9", 72.080, 24.115], ["M9", 67.080, 9.115], ["M9", 67.080, 14.115], ["M9", 67.080, 19.115], ["M9", 67.080, 24.115], ["M9", 62.080, 9.115], ["M9", 62.080, 14.115], ["M9", 62.080, 19.115], ["M9", 62.080, 24.115], ["M9", 57.080, 9.115], ["M9", 57.080, 14.115], ["M9", 57.080, 19.115], ["M9", 57.080, 24.115], ["M9", 52.080, 9.115], ["M9", 52.080, 14.115], ["M9", 52.080, 19.115], ["M9", 52.080, 24.115], ["M9", 172.080, 9.115], ["M9", 172.080, 14.115], ["M9", 172.080, 19.115], ["M9", 172.080, 24.115], ["M9", 167.080, 9.115], ["M9", 167.080, 14.115], ["M9", 167.080, 19.115], ["M9", 167.080, 24.115], ["M9", 162.080, 9.115], ["M9", 162.080, 14.115], ["M9", 162.080, 19.115], ["M9", 162.080, 24.115], ["M9", 157.080, 9.115], ["M9", 157.080, 14.115], ["M9", 157.080, 19.115], ["M9", 157.080, 24.115], ["M9", 152.080, 9.115], ["M9", 152.080, 14.115], ["M9", 152.080, 19.115], ["M9", 152.080, 24.115], ["M9", 272.080, 9.115], ["M9", 272.080, 14.115], ["M9", 272.080, 19.115], ["M9", 272.080, 24.115], ["M9", 267.080, 9.115], ["M9", 267.080, 14.115], ["M9", 267.080, 19.115], ["M9", 267.080, 24.115], ["M9", 262.080, 9.115], ["M9", 262.080, 14.115], ["M9", 262.080, 19.115], ["M9", 262.080, 24.115], ["M9", 257.080, 9.115], ["M9", 257.080, 14.115], ["M9", 257.080, 19.115], ["M9", 257.080, 24.115], ["M9", 252.080, 9.115], ["M9", 252.080, 14.115], ["M9", 252.080, 19.115], ["M9", 252.080, 24.115], ["M9", 372.080, 9.115], ["M9", 372.080, 14.115], ["M9", 372.080, 19.115], ["M9", 372.080, 24.115], ["M9", 367.080, 9.115], ["M9", 367.080, 14.115], ["M9", 367.080, 19.115], ["M9", 367.080, 24.115], ["M9", 362.080, 9.115], ["M9", 362.080, 14.115], ["M9", 362.080, 19.115], ["M9", 362.080, 24.115], ["M9", 357.080, 9.115], ["M9", 357.080, 14.115], ["M9", 357.080, 19.115], ["M9", 357.080, 24.115], ["M9", 352.080, 9.115], ["M9", 352.080, 14.115], ["M9", 352.080, 19.115], ["M9", 352.080, 24.115], ["M9", 472.080, 9.115], ["M9", 472.080, 14.115], ["M9", 472.080, 19.115], ["M9", 472.080, 24.115], ["M9", 467.080, 9.115], ["M9", 467.080, 14.115], ["M9", 467.080, 19.115], ["M9", 467.080, 24.115], ["M9", 462.080, 9.115], ["M9", 462.080, 14.115], ["M9", 462.080, 19.115], ["M9", 462.080, 24.115], ["M9", 457.080, 9.115], ["M9", 457.080, 14.115], ["M9", 457.080, 19.115], ["M9", 457.080, 24.115], ["M9", 452.080, 9.115], ["M9", 452.080, 14.115], ["M9", 452.080, 19.115], ["M9", 452.080, 24.115], ["M9", 572.080, 9.115], ["M9", 572.080, 14.115], ["M9", 572.080, 19.115], ["M9", 572.080, 24.115], ["M9", 567.080, 9.115], ["M9", 567.080, 14.115], ["M9", 567.080, 19.115], ["M9", 567.080, 24.115], ["M9", 562.080, 9.115], ["M9", 562.080, 14.115], ["M9", 562.080, 19.115], ["M9", 562.080, 24.115], ["M9", 557.080, 9.115], ["M9", 557.080, 14.115], ["M9", 557.080, 19.115], ["M9", 557.080, 24.115], ["M9", 552.080, 9.115], ["M9", 552.080, 14.115], ["M9", 552.080, 19.115], ["M9", 552.080, 24.115], ["M9", 672.080, 9.115], ["M9", 672.080, 14.115], ["M9", 672.080, 19.115], ["M9", 672.080, 24.115], ["M9", 667.080, 9.115], ["M9", 667.080, 14.115], ["M9", 667.080, 19.115], ["M9", 667.080, 24.115], ["M9", 662.080, 9.115], ["M9", 662.080, 14.115], ["M9", 662.080, 19.115], ["M9", 662.080, 24.115], ["M9", 657.080, 9.115], ["M9", 657.080, 14.115], ["M9", 657.080, 19.115], ["M9", 657.080, 24.115], ["M9", 652.080, 9.115], ["M9", 652.080, 14.115], ["M9", 652.080, 19.115], ["M9", 652.080, 24.115], ["M9", 772.080, 9.115], ["M9", 772.080, 14.115], ["M9", 772.080, 19.115], ["M9", 772.080, 24.115], ["M9", 767.080, 9.115], ["M9", 767.080, 14.115], ["M9", 767.080, 19.115], ["M9", 767.080, 24.115], ["M9", 762.080, 9.115], ["M9", 762.080, 14.115], ["M9", 762.080, 19.115], ["M9", 762.080, 24.115], ["M9", 757.080, 9.115], ["M9", 757.080, 14.115], ["M9", 757.080, 19.115], ["M9", 757.080, 24.115], ["M9", 752.080, 9.115], ["M9", 752.080, 14.115], ["M9", 752.080, 19.115], ["M9", 752.080, 24.115], ["M9", 22.080, 59.115], ["M9", 22.080, 64.115], ["M9", 22.080, 69.115], ["M9", 22.080, 74.115], ["M9", 17.080, 59.115], ["M9", 17.080, 64.115], ["M9", 17.080, 69.115], ["M9", 17.080, 74.115], ["M9", 12.080, 59.115], ["M9", 12.080, 64.115], ["M9", 12.080, 69.115], ["M9", 12.080, 74.115], ["M9", 7.080, 59.115], ["M9", 7.080, 64.115], ["M9", 7.080, 69.115], ["M9", 7.080, 74.115], ["M9", 2.080, 59.115], ["M9", 2.080, 64.115], ["M9", 2.080, 69.115], ["M9", 2.080, 74.115], ["M9", 122.080, 59.115], ["M9", 122.080, 64.115], ["M9", 122.080, 69.115], ["M9", 122.080, 74.115], ["M9", 117.080, 59.115], ["M9", 117.080, 64.115], ["M9", 117.080, 69.115], ["M9", 117.080, 74.115], ["M9", 112.080, 59.115], ["M9", 112.080, 64.115], ["M9", 112.080, 69.115], ["M9", 112.080, 74.115], ["M9", 107.080, 59.115], ["M9", 107.080, 64.115], ["M9", 107.080, 69.115], ["M9", 107.080, 74.115], ["M9", 102.080, 59.115], ["M9", 102.080, 64.115], ["M9", 102.080, 69.115], ["M9", 102.080, 74.115], ["M9", 222.080, 59.115], ["M9", 222.080, 64.115], ["M9", 222.080, 69.115], ["M9", 222.080, 74.115], ["M9", 217.080, 59.115], ["M9", 217.080, 64.115], ["M9", 217.080, 69.115], ["M9", 217.080, 74.115], ["M9", 212.080, 59.115], ["M9", 212.080, 64.115], ["M9", 212.080, 69.115], ["M9", 212.080, 74.115], ["M9", 207.080, 59.115], ["M9", 207.080, 64.115], ["M9", 207.080, 69.115], ["M9", 207.080, 74.115], ["M9", 202.080, 59.115], ["M9", 202.080, 64.115], ["M9", 202.080, 69.115], ["M9", 202.080, 74.115], ["M9", 322.080, 59.115], ["M9", 322.080, 64.115], ["M9", 322.080, 69.115], ["M9", 322.080, 74.115], ["M9", 317.080, 59.115], ["M9", 317.080, 64.115], ["M9", 317.080, 69.115], ["M9", 317.080, 74.115], ["M9", 312.080, 59.115], ["M9", 312.080, 64.115], ["M9", 312.080, 69.115], ["M9", 312.080, 74.115], ["M9", 307.080, 59.115], ["M9", 307.080, 64.115], ["M9", 307.080, 69.115], ["M9", 307.080, 74.115], ["M9", 302.080, 59.115], ["M9", 302.080, 64.115], ["M9", 302.080, 69.115], ["M9", 302.080, 74.115], ["M9", 422.080, 59.115], ["M9", 422.080, 64.115], ["M9", 422.080, 69.115], ["M9", 422.080, 74.115], ["M9", 417.080, 59.115], ["M9", 417.080, 64.115], ["M9", 417.080, 69.115], ["M9", 417.080, 74.115], ["M9", 412.080, 59.115], ["M9", 412.080, 64.115], ["M9", 412.080, 69.115], ["M9", 412.080, 74.115], ["M9", 407.080, 59.115], ["M9", 407.080, 64.115], ["M9", 407.080, 69.115], ["M9", 407.080, 74.115], ["M9", 402.080, 59.115], ["M9", 402.080, 64.115], ["M9", 402.080, 69.115], ["M9", 402.080, 74.115], ["M9", 522.080, 59.115], ["M9", 522.080, 64.115], ["M9", 522.080, 69.115], ["M9", 522.080, 74.115], ["M9", 517.080, 59.115], ["M9", 517.080, 64.115], ["M9", 517.080, 69.115], ["M9", 517.080, 74.115], ["M9", 512.080, 59.115], ["M9", 512.080, 64.115], ["M9", 512.080, 69.115], ["M9", 512.080, 74.115], ["M9", 507.080, 59.115], ["M9", 507.080, 64.115], ["M9", 507.080, 69.115], ["M9", 507.080, 74.115], ["M9", 502.080, 59.115], ["M9", 502.080, 64.115], ["M9", 502.080, 69.115], ["M9", 502.080, 74.115], ["M9", 622.080, 59.115], ["M9", 622.080, 64.115], ["M9", 622.080, 69.115], ["M9", 622.080, 74.115], ["M9", 617.080, 59.115], ["M9", 617.080, 64.115], ["M9", 617.080, 69.115], ["M9", 617.080, 74.115], ["M9", 612.080, 59.115], ["M9", 612.080, 64.115], ["M9", 612.080, 69.115], ["M9", 612.080, 74.115], ["M9", 607.080, 59.115], ["M9", 607.080, 64.115], ["M9", 607.080, 69.115], ["M9", 607.080, 74.115], ["M9", 602.080, 59.115], ["M9", 602.080, 64.115], ["M9", 602.080, 69.115], ["M9", 602.080, 74.115], ["M9", 722.080, 59.115], ["M9", 722.080, 64.115], ["M9", 722.080, 69.115], ["M9", 722.080, 74.115], ["M9", 717.080, 59.115], ["M9", 717.080, 64.115], ["M9", 717.080, 69.115], ["M9", 717.080, 74.115], ["M9", 712.080, 59.115], ["M9", 712.080, 64.115], ["M9", 712.080, 69.115], ["M9", 712.080, 74.115], ["M9", 707.080, 59.115], ["M9", 707.080, 64.115], ["M9", 707.080, 69.115], ["M9", 707.080, 74.115], ["M9", 702.080, 59.115], ["M9", 702.080, 64.115], ["M9", 702.080, 69.115], ["M9", 702.080, 74.115], ["M9", 72.080, 109.115], ["M9", 72.080, 114.115], ["M9", 72.080, 119.115], ["M9", 72.080, 124.115], ["M9", 67.080, 109.115], ["M9", 67.080, 114.115], ["M9", 67.080, 119.115], ["M9", 67.080, 124.115], ["M9", 62.080, 109.115], ["M9", 62.080, 114.115], ["M9", 62.080, 119.115], ["M9", 62.080, 124.115], ["M9", 57.080, 109.115], ["M9", 57.080, 114.115], ["M9", 57.080, 119.115], ["M9", 57.080, 124.115], ["M9", 52.080, 109.115], ["M9", 52.080, 114.115], ["M9", 52.080, 119.115], ["M9", 52.080, 124.115], ["M9", 172.080, 109.115], ["M9", 172.080, 114.115], ["M9", 172.080, 119.115], ["M9", 172.080, 124.115], ["M9", 167.080, 109.115], ["M9", 167.080, 114.115], ["M9", 167.080, 119.115], ["M9", 167.080, 124.115], ["M9", 162.080, 109.115], ["M9", 162.080, 114.115], ["M9", 162.080, 119.115], ["M9", 162.080, 124.115], ["M9", 157.080, 109.115], ["M9", 157.080, 114.115], ["M9", 157.080, 119.115], ["M9", 157.080, 124.115], ["M9", 152.080, 109.115], ["M9", 152.080, 114.115], ["M9", 152.080, 119.115], ["M9", 152.080, 124.115], ["M9", 272.080, 109.115], ["M9", 272.080, 114.115], ["M9", 272.080, 119.115], ["M9", 272.080, 124.115], ["M9", 267.080, 109.115], ["M9", 267.080, 114.115], ["M9", 267.080, 119.115], ["M9", 267.080, 124.115], ["M9", 262.080, 109.115], ["M9", 262.080, 114.115], ["M9", 262.080, 119.115], ["M9", 262.080, 124.115], ["M9", 257.080, 109.115], ["M9", 257.080, 114.115], ["M9", 257.080, 119.115], ["M9", 257.080, 124.115], ["M9", 252.080, 109.115], ["M9", 252.080, 114.115], ["M9", 252.080, 119.115], ["M9", 252.080, 124.115], ["M9", 372.080, 109.115], ["M9", 372.080, 114.115], ["M9", 372.080, 119.115], ["M9", 372.080, 124.115], ["M9", 367.080, 109.115], ["M9", 367.080, 114.115], ["M9", 367.080, 119.115], ["M9", 367.080, 124.115], ["M9", 362.080, 109.115], ["M9", 362.080, 114.115], ["M9", 362.080, 119.115], ["M9", 362.080, 124.115], ["M9", 357.080, 109.115], ["M9", 357.080, 114.115], ["M9", 357.080, 119.115], ["M9", 357.080, 124.115], ["M9", 352.080, 109.115], ["M9", 352.080, 114.115], ["M9", 352.080, 119.115], ["M9", 352.080, 124.115], ["M9", 472.080, 109.115], ["M9", 472.080, 114.115], ["M9", 472.080, 119.115], ["M9", 472.080, 124.115], ["M9", 467.080, 109.115], ["M9", 467.080, 114.115], ["M9", 467.080, 119.115], ["M9", 467.080, 124.115], ["M9", 462.080, 109.115], ["M9", 462.080, 114.115], ["M9", 462.080, 119.115], ["M9", 462.080, 124.115], ["M9", 457.080, 109.115], ["M9", 457.080, 114.115], ["M9", 457.080, 119.115], ["M9", 457.080, 124.115], ["M9", 452.080, 109.115], ["M9", 452.080, 114.115], ["M9", 452.080, 119.115], ["M9", 452.080, 124.115], ["M9", 572.080, 109.115], ["M9", 572.080, 114.115], ["M9", 572.080, 119.115], ["M9", 572.080, 124.115], ["M9", 567.080, 109.115], ["M9", 567.080, 114.115], ["M9", 567.080, 119.115], ["M9", 567.080, 124.115], ["M9", 562.080, 109.115], ["M9", 562.080, 114.115], ["M9", 562.080, 119.115], ["M9", 562.080, 124.115], ["M9", 557.080, 109.115], ["M9", 557.080, 114.115], ["M9", 557.080, 119.115], ["M9", 557.080, 124.115], ["M9", 552.080, 109.115], ["M9", 552.080, 114.115], ["M9", 552.080, 119.115], ["M9", 552.080, 124.115], ["M9", 672.080, 109.115], ["M9", 672.080, 114.115], ["M9", 672.080, 119.115], ["M9", 672.080, 124.115], ["M9", 667.080, 109.115], ["M9", 667.080, 114.115], ["M9", 667.080, 119.115], ["M9", 667.080, 124.115], ["M9", 662.080, 109.115], ["M9", 662.080, 114.115], ["M9", 662.080, 119.115], ["M9", 662.080, 124.115], ["M9", 657.080, 109.115], ["M9", 657.080, 114.115], ["M9", 657.080, 119.115], ["M9", 657.080, 124.115], ["M9", 652.080, 109.115], ["M9", 652.080, 114.115], ["M9", 652.080, 119.115], ["M9", 652.080, 124.115], ["M9", 772.080, 109.115], ["M9", 772.080, 114.115], ["M9", 772.080, 119.115], ["M9", 772.080, 124.115], ["M9", 767.080, 109.115], ["M9", 767.080, 114.115], ["M9", 767.080, 119.115], ["M9", 767.080, 124.115], ["M9", 762.080, 109.115], ["M9", 762.080, 114.115], ["M9", 762.080, 119.115], ["M9", 762.080, 124.115], ["M9", 757.080, 109.115], ["M9", 757.080, 114.115], ["M9", 757.080, 119.115], ["M9", 757.080, 124.115], ["M9", 752.080, 109.115], ["M9", 752.080, 114.115], ["M9", 752.080, 119.115], ["M9", 752.080, 124.115], ["M9", 22.080, 159.115], ["M9", 22.080, 164.115], ["M9", 22.080, 169.115], ["M9", 22.080, 174.115], ["M9", 17.080, 159.115], ["M9", 17.080, 164.115], ["M9", 17.080, 169.115], ["M9", 17.080, 174.115], ["M9", 12.080, 159.115], ["M9", 12.080, 164.115], ["M9", 12.080, 169.115], ["M9", 12.080, 174.115], ["M9", 7.080, 159.115], ["M9", 7.080, 164.115], ["M9", 7.080, 169.115], ["M9", 7.080, 174.115], ["M9", 2.080, 159.115], ["M9", 2.080, 164.115], ["M9", 2.080, 169.115], ["M9", 2.080, 174.115], ["M9", 122.080, 159.115], ["M9", 122.080, 164.115], ["M9", 122.080, 169.115], ["M9", 122.080, 174.115], ["M9", 117.080, 159.115], ["M9", 117.080, 164.115], ["M9", 117.080, 169.115], ["M9", 117.080, 174.115], ["M9", 112.080, 159.115], ["M9", 112.080, 164.115], ["M9", 112.080, 169.115], ["M9", 112.080, 174.115], ["M9", 107.080, 159.115], ["M9", 107.080, 164.115], ["M9", 107.080, 169.115], ["M9", 107.080, 174.115], ["M9", 102.080, 159.115], ["M9", 102.080, 164.115], ["M9", 102.080, 169.115], ["M9", 102.080, 174.115], ["M9", 222.080, 159.115], ["M9", 222.080, 164.115], ["M9", 222.080, 169.115], ["M9", 222.080, 174.115], ["M9", 217.080, 159.115], ["M9", 217.080, 164.115], ["M9", 217.080, 169.115], ["M9", 217.080, 174.115], ["M9", 212.080, 159.115], ["M9", 212.080, 164.115], ["M9", 212.080, 169.115], ["M9", 212.080, 174.115], ["M9", 207.080, 159.115], ["M9", 207.080, 164.115], ["M9", 207.080, 169.115], ["M9", 207.080, 174.115], ["M9", 202.080, 159.115], ["M9", 202.080, 164.115], ["M9", 202.080, 169.115], ["M9", 202.080, 174.115], ["M9", 322.080, 159.115], ["M9", 322.080, 164.115], ["M9", 322.080, 169.115], ["M9", 322.080, 174.115], ["M9", 317.080, 159.115], ["M9", 317.080, 164.115], ["M9", 317.080, 169.115], ["M9", 317.080, 174.115], ["M9", 312.080, 159.115], ["M9", 312.080, 164.115], ["M9", 312.080, 169.115], ["M9", 312.080, 174.115], ["M9", 307.080, 159.115], ["M9", 307.080, 164.115], ["M9", 307.080, 169.115], ["M9", 307.080, 174.115], ["M9", 302.080, 159.115], ["M9", 302.080, 164.115], ["M9", 302.080, 169.115], ["M9", 302.080, 174.115], ["M9", 422.080, 159.115], ["M9", 422.080, 164.115], ["M9", 422.080, 169.115], ["M9", 422.080, 174.115], ["M9", 417.080, 159.115], ["M9", 417.080, 164.115], ["M9", 417.080, 169.115], ["M9", 417.080, 174.115], ["M9", 412.080, 159.115], ["M9", 412.080, 164.115], ["M9", 412.080, 169.115], ["M9", 412.080, 174.115], ["M9", 407.080, 159.115], ["M9", 407.080, 164.115], ["M9", 407.080, 169.115], ["M9", 407.080, 174.115], ["M9", 402.080, 159.115], ["M9", 402.080, 164.115], ["M9", 402.080, 169.115], ["M9", 402.080, 174.115], ["M9", 522.080, 159.115], ["M9", 522.080, 164.115], ["M9", 522.080, 169.115], ["M9", 522.080, 174.115], ["M9", 517.080, 159.115], ["M9", 517.080, 164.115], ["M9", 517.080, 169.115], ["M9", 517.080, 174.115], ["M9", 512.080, 159.115], ["M9", 512.080, 164.115], ["M9", 512.080, 169.115], ["M9", 512.080, 174.115], ["M9", 507.080, 159.115], ["M9", 507.080, 164.115], ["M9", 507.080, 169.115], ["M9", 507.080, 174.115], ["M9", 502.080, 159.115], ["M9", 502.080, 164.115], ["M9", 502.080, 169.115], ["M9", 502.080, 174.115], ["M9", 622.080, 159.115], ["M9", 622.080, 164.115], ["M9", 622.080, 169.115], ["M9", 622.080, 174.115], ["M9", 617.080, 159.115], ["M9", 617.080, 164.115], ["M9", 617.080, 169.115], ["M9", 617.080, 174.115], ["M9", 612.080, 159.115], ["M9", 612.080, 164.115], ["M9", 612.080, 169.115], ["M9", 612.080, 174.115], ["M9", 607.080, 159.115], ["M9", 607.080, 164.115], ["M9", 607.080, 169.115], ["M9", 607.080, 174.115], ["M9", 602.080, 159.115], ["M9", 602.080, 164.115], ["M9", 602.080, 169.115], ["M9", 602.080, 174.115], ["M9", 722.080, 159.115], ["M9", 722.080, 164.115], ["M9", 722.080, 169.115], ["M9", 722.080, 174.115], ["M9", 717.080, 159.115], ["M9", 717.080, 164.115], ["M9", 717.080, 169.115], ["M9", 717.080, 174.115], ["M9", 712.080, 159.115], ["M9", 712.080, 164.115], ["M9", 712.080, 169.115], ["M9", 712.080, 174.115], ["M9", 707.080, 159.115], ["M9", 707.080, 164.115], ["M9", 707.080, 169.115], ["M9", 707.080, 174.115], ["M9", 702.080, 159.115], ["M9", 702.080, 164.115], ["M9", 702.080, 169.115], ["M9", 702.080, 174.115], ["M9", 72.080, 209.115], ["M9", 72.080, 214.115], ["M9", 72.080, 219.115], ["M9", 72.080, 224.115], ["M9", 67.080, 209.115], ["M9", 67.080, 214.115], ["M9", 67.080, 219.115], ["M9", 67.080, 224.115], ["M9", 62.080, 209.115], ["M9", 62.080, 214.115], ["M9", 62.080, 219.115], ["M9", 62.080, 224.115], ["M9", 57.080, 209.115], ["M9", 57.080, 214.115], ["M9", 57.080, 219.115], ["M9", 57.080, 224.115], ["M9", 52.080, 209.115], ["M9", 52.080, 214.115], ["M9", 52.080, 219.115], ["M9", 52.080, 224.115], ["M9", 172.080, 209.115], ["M9", 172.080, 214.115], ["M9", 172.080, 219.115], ["M9", 172.080, 224.115], ["M9", 167.080, 209.115], ["M9", 167.080, 214.115], ["M9", 167.080, 219.115], ["M9", 167.080, 224.115], ["M9", 162.080, 209.115], ["M9", 162.080, 214.115], ["M9", 162.080, 219.115], ["M9", 162.080, 224.115], ["M9", 157.080, 209.115], ["M9", 157.080, 214.115], ["M9", 157.080, 219.115], ["M9", 157.080, 224.115], ["M9", 152.080, 209.115], ["M9", 152.080, 214.115], ["M9", 152.080, 219.115], ["M9", 152.080, 224.115], ["M9", 272.080, 209.115], ["M9", 272.080, 214.115], ["M9", 272.080, 219.115], ["M9", 272.080, 224.115], ["M9", 267.080, 209.115], ["M9", 267.080, 214.115], ["M9", 267.080, 219.115], ["M9", 267.080, 224.115], ["M9", 262.080, 209.115], ["M9", 262.080, 214.115], ["M9", 262.080, 219.115], ["M9", 262.080, 224.115], ["M9", 257.080, 209.115], ["M9", 257.080, 214.115], ["M9", 257.080, 219.115], ["M9", 257.080, 224.115], ["M9", 252.080, 209.115], ["M9", 252.080, 214.115], ["M9", 252.080, 219.115], ["M9", 252.080, 224.115], ["M9", 372.080, 209.115], ["M9", 372.080, 214.115], ["M9", 372.080, 219.115], ["M9", 372.080, 224.115], ["M9", 367.080, 209.115], ["M9", 367.080, 214.115], ["M9", 367.080, 219.115], ["M9", 367.080, 224.115], ["M9", 362.080, 209.115], ["M9", 362.080, 214.115], ["M9", 362.080, 219.115], ["M9", 362.080, 224.115], ["M9", 357.080, 209.115], ["M9", 357.080, 214.115], ["M9", 357.080, 219.115], ["M9", 357.080, 224.115], ["M9", 352.080, 209.115], ["M9", 352.080, 214.115], ["M9", 352.080, 219.115], ["M9", 352.080, 224.115], ["M9", 472.080, 209.115], ["M9", 472.080, 214.115], ["M9", 472.080, 219.115], ["M9", 472.080, 224.115], ["M9", 467.080, 209.115], ["M9", 467.080, 214.115], ["M9", 467.080, 219.115], ["M9", 467.080, 224.115], ["M9", 462.080, 209.115], ["M9", 462.080, 214.115], ["M9", 462.080, 219.115], ["M9", 462.080, 224.115], ["M9", 457.080, 209.115], ["M9", 457.080, 214.115], ["M9", 457.080, 219.115], ["M9", 457.080, 224.115], ["M9", 452.080, 209.115], ["M9", 452.080, 214.115], ["M9", 452.080, 219.115], ["M9", 452.080, 224.115], ["M9", 572.080, 209.115], ["M9", 572.080, 214.115], ["M9", 572.080, 219.115], ["M9", 572.080, 224.115], ["M9", 567.080, 209.115], ["M9", 567.080, 214.115], ["M9", 567.080, 219.115], ["M9", 567.080, 224.115], ["M9", 562.080, 209.115], ["M9", 562.080, 214.115], ["M9", 562.080, 219.115], ["M9", 562.080, 224.115], ["M9", 557.080, 209.115], ["M9", 557.080, 214.115], ["M9", 557.080, 219.115], ["M9", 557.080, 224.115], ["M9", 552.080, 209.115], ["M9", 552.080, 214.115], ["M9", 552.080, 219.115], ["M9", 552.080, 224.115], ["M9", 672.080, 209.115], ["M9", 672.080, 214.115], ["M9", 672.080, 219.115], ["M9", 672.080, 224.115], ["M9", 667.080, 209.115], ["M9", 667.080, 214.115], ["M9", 667.080, 219.115], ["M9", 667.080, 224.115], ["M9", 662.080, 209.115], ["M9", 662.080, 214.115], ["M9", 662.080, 219.115], ["M9", 662.080, 224.115], ["M9", 657.080, 209.115], ["M9", 657.080, 214.115], ["M9", 657.080, 219.115], ["M9", 657.080, 224.115], ["M9", 652.080, 209.115], ["M9", 652.080, 214.115], ["M9", 652.080, 219.115], ["M9", 652.080, 224.115], ["M9", 772.080, 209.115], ["M9", 772.080, 214.115], ["M9", 772.080, 219.115], ["M9", 772.080, 224.115], ["M9", 767.080, 209.115], ["M9", 767.080, 214.115], ["M9", 767.080, 219.115], ["M9", 767.080, 224.115], ["M9", 762.080, 209.115], ["M9", 762.080, 214.115], ["M9", 762.080, 219.115], ["M9", 762.080, 224.115], ["M9", 757.080, 209.115], ["M9", 757.080, 214.115], ["M9", 757.080, 219.115], ["M9", 757.080, 224.115], ["M9", 752.080, 209.115], ["M9", 752.080, 214.115], ["M9", 752.080, 219.115], ["M9", 752.080, 224.115], ["M9", 22.080, 259.115], ["M9", 22.080, 264.115], ["M9", 22.080, 269.115], ["M9", 22.080, 274.115], ["M9", 17.080, 259.115], ["M9", 17.080, 264.115], ["M9", 17.080, 269.115], ["M9", 17.080, 274.115], ["M9", 12.080, 259.115], ["M9", 12.080, 264.115], ["M9", 12.080, 269.115], ["M9", 12.080, 274.115], ["M9", 7.080, 259.115], ["M9", 7.080, 264.115], ["M9", 7.080, 269.115], ["M9", 7.080, 274.115], ["M9", 2.080, 259.115], ["M9", 2.080, 264.115], ["M9", 2.080, 269.115], ["M9", 2.080, 274.115], ["M9", 122.080, 259.115], ["M9", 122.080, 264.115], ["M9", 122.080, 269.115], ["M9", 122.080, 274.115], ["M9", 117.080, 259.115], ["M9", 117.080, 264.115], ["M9", 117.080, 269.115], ["M9", 117.080, 274.115], ["M9", 112.080, 259.115], ["M9", 112.080, 264.115], ["M9", 112.080, 269.115], ["M9", 112.080, 274.115], ["M9", 107.080, 259.115], ["M9", 107.080, 264.115], ["M9", 107.080, 269.115], ["M9", 107.080, 274.115], ["M9", 102.080, 259.115], ["M9", 102.080, 264.115], ["M9", 102.080, 269.115], ["M9", 102.080, 274.115], ["M9", 222.080, 259.115], ["M9", 222.080, 264.115], ["M9", 222.080, 269.115], ["M9", 222.080, 274.115], ["M9", 217.080, 259.115], ["M9", 217.080, 264.115], ["M9", 217.080, 269.115], ["M9", 217.080, 274.115], ["M9", 212.080, 259.115], ["M9", 212.080, 264.115], ["M9", 212.080, 269.115], ["M9", 212.080, 274.115], ["M9", 207.080, 259.115], ["M9", 207.080, 264.115], ["M9", 207.080, 269.115], ["M9", 207.080, 274.115], ["M9", 202.080, 259.115], ["M9", 202.080, 264.115], ["M9", 202.080, 269.115], ["M9", 202.080, 274.115], ["M9", 322.080, 259.115], ["M9", 322.080, 264.115], ["M9", 322.080, 269.115], ["M9", 322.080, 274.115], ["M9", 317.080, 259.115], ["M9", 317.080, 264.115], ["M9", 317.080, 269.115], ["M9", 317.080, 274.115], ["M9", 312.080, 259.115], ["M9", 312.080, 264.115], ["M9", 312.080, 269.115], ["M9", 312.080, 274.115], ["M9", 307.080, 259.115], ["M9", 307.080, 264.115], ["M9", 307.080, 269.115], ["M9", 307.080, 274.115], ["M9", 302.080, 259.115], ["M9", 302.080, 264.115], ["M9", 302.080, 269.115], ["M9", 302.080, 274.115], ["M9", 422.080, 259.115], ["M9", 422.080, 264.115], ["M9", 422.080, 269.115], ["M9", 422.080, 274.115], ["M9", 417.080, 259.115], ["M9", 417.080, 264.115], ["M9", 417.080, 269.115], ["M9", 417.080, 274.115], ["M9", 412.080, 259.115], ["M9", 412.080, 264.115], ["M9", 412.080, 269.115], ["M9", 412.080, 274.115], ["M9", 407.080, 259.115], ["M9", 407.080, 264.115], ["M9", 407.080, 269.115], ["M9", 407.080, 274.115], ["M9", 402.080, 259.115], ["M9", 402.080, 264.115], ["M9", 402.080, 269.115], ["M9", 402.080, 274.115], ["M9", 522.080, 259.115], ["M9", 522.080, 264.115], ["M9", 522.080, 269.115], ["M9", 522.080, 274.115], ["M9", 517.080, 259.115], ["M9", 517.080, 264.115], ["M9", 517.080, 269.115], ["M9", 517.080, 274.115], ["M9", 512.080, 259.115], ["M9", 512.080, 264.115], ["M9", 512.080, 269.115], ["M9", 512.080, 274.115], ["M9", 507.080, 259.115], ["M9", 507.080, 264.115], ["M9", 507.080, 269.115], ["M9", 507.080, 274.115], ["M9", 502.080, 259.115], ["M9", 502.080, 264.115], ["M9", 502.080, 269.115], ["M9", 502.080, 274.115], ["M9", 622.080, 259.115], ["M9", 622.080, 264.115], ["M9", 622.080, 269.115], ["M9", 622.080, 274.115], ["M9", 617.080, 259.115], ["M9", 617.080, 264.115], ["M9", 617.080, 269.115], ["M9", 617.080, 274.115], ["M9", 612.080, 259.115], ["M9", 612.080, 264.115], ["M9", 612.080, 269.115], ["M9", 612.080, 274.115], ["M9", 607.080, 259.115], ["M9", 607.080, 264.115], ["M9", 607.080, 269.115], ["M9", 607.080, 274.115], ["M9", 602.080, 259.115], ["M9", 602.080, 264.115], ["M9", 602.080, 269.115], ["M9", 602.080, 274.115], ["M9", 722.080, 259.115], ["M9", 722.080, 264.115], ["M9", 722.080, 269.115], ["M9", 722.080, 274.115], ["M9", 717.080, 259.115], ["M9", 717.080, 264.115], ["M9", 717.080, 269.115], ["M9", 717.080, 274.115], ["M9", 712.080, 259.115], ["M9", 712.080, 264.115], ["M9", 712.080, 269.115], ["M9", 712.080, 274.115], ["M9", 707.080, 259.115], ["M9", 707.080, 264.115], ["M9", 707.080, 269.115], ["M9", 707.080, 274.115], ["M9", 702.080, 259.115], ["M9", 702.080, 264.115], ["M9", 702.080, 269.115], ["M9", 702.080, 274.115]]
