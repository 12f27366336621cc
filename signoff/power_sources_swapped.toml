# Feed points of the supplies under the bump pads in placement R0_swapped, written by flow/feed_variant.tcl
# from the bump list and the M9 straps: 20 um pads, points 2.0 um apart along each own-rail strap
[power]
sources.VDD = [
    ["M9", 75.660, 19.520],
    ["M9", 75.660, 21.520],
    ["M9", 75.660, 23.520],
    ["M9", 75.660, 25.520],
    ["M9", 75.660, 27.520],
    ["M9", 75.660, 29.520],
    ["M9", 75.660, 31.520],
    ["M9", 75.660, 33.520],
    ["M9", 75.660, 35.520],
    ["M9", 75.660, 37.520],
    ["M9", 69.660, 19.520],
    ["M9", 69.660, 21.520],
    ["M9", 69.660, 23.520],
    ["M9", 69.660, 25.520],
    ["M9", 69.660, 27.520],
    ["M9", 69.660, 29.520],
    ["M9", 69.660, 31.520],
    ["M9", 69.660, 33.520],
    ["M9", 69.660, 35.520],
    ["M9", 69.660, 37.520],
    ["M9", 63.660, 19.520],
    ["M9", 63.660, 21.520],
    ["M9", 63.660, 23.520],
    ["M9", 63.660, 25.520],
    ["M9", 63.660, 27.520],
    ["M9", 63.660, 29.520],
    ["M9", 63.660, 31.520],
    ["M9", 63.660, 33.520],
    ["M9", 63.660, 35.520],
    ["M9", 63.660, 37.520],
    ["M9", 57.660, 19.520],
    ["M9", 57.660, 21.520],
    ["M9", 57.660, 23.520],
    ["M9", 57.660, 25.520],
    ["M9", 57.660, 27.520],
    ["M9", 57.660, 29.520],
    ["M9", 57.660, 31.520],
    ["M9", 57.660, 33.520],
    ["M9", 57.660, 35.520],
    ["M9", 57.660, 37.520],
    ["M9", 171.660, 19.520],
    ["M9", 171.660, 21.520],
    ["M9", 171.660, 23.520],
    ["M9", 171.660, 25.520],
    ["M9", 171.660, 27.520],
    ["M9", 171.660, 29.520],
    ["M9", 171.660, 31.520],
    ["M9", 171.660, 33.520],
    ["M9", 171.660, 35.520],
    ["M9", 171.660, 37.520],
    ["M9", 165.660, 19.520],
    ["M9", 165.660, 21.520],
    ["M9", 165.660, 23.520],
    ["M9", 165.660, 25.520],
    ["M9", 165.660, 27.520],
    ["M9", 165.660, 29.520],
    ["M9", 165.660, 31.520],
    ["M9", 165.660, 33.520],
    ["M9", 165.660, 35.520],
    ["M9", 165.660, 37.520],
    ["M9", 159.660, 19.520],
    ["M9", 159.660, 21.520],
    ["M9", 159.660, 23.520],
    ["M9", 159.660, 25.520],
    ["M9", 159.660, 27.520],
    ["M9", 159.660, 29.520],
    ["M9", 159.660, 31.520],
    ["M9", 159.660, 33.520],
    ["M9", 159.660, 35.520],
    ["M9", 159.660, 37.520],
    ["M9", 21.660, 69.520],
    ["M9", 21.660, 71.520],
    ["M9", 21.660, 73.520],
    ["M9", 21.660, 75.520],
    ["M9", 21.660, 77.520],
    ["M9", 21.660, 79.520],
    ["M9", 21.660, 81.520],
    ["M9", 21.660, 83.520],
    ["M9", 21.660, 85.520],
    ["M9", 21.660, 87.520],
    ["M9", 15.660, 69.520],
    ["M9", 15.660, 71.520],
    ["M9", 15.660, 73.520],
    ["M9", 15.660, 75.520],
    ["M9", 15.660, 77.520],
    ["M9", 15.660, 79.520],
    ["M9", 15.660, 81.520],
    ["M9", 15.660, 83.520],
    ["M9", 15.660, 85.520],
    ["M9", 15.660, 87.520],
    ["M9", 9.660, 69.520],
    ["M9", 9.660, 71.520],
    ["M9", 9.660, 73.520],
    ["M9", 9.660, 75.520],
    ["M9", 9.660, 77.520],
    ["M9", 9.660, 79.520],
    ["M9", 9.660, 81.520],
    ["M9", 9.660, 83.520],
    ["M9", 9.660, 85.520],
    ["M9", 9.660, 87.520],
    ["M9", 123.660, 69.520],
    ["M9", 123.660, 71.520],
    ["M9", 123.660, 73.520],
    ["M9", 123.660, 75.520],
    ["M9", 123.660, 77.520],
    ["M9", 123.660, 79.520],
    ["M9", 123.660, 81.520],
    ["M9", 123.660, 83.520],
    ["M9", 123.660, 85.520],
    ["M9", 123.660, 87.520],
    ["M9", 117.660, 69.520],
    ["M9", 117.660, 71.520],
    ["M9", 117.660, 73.520],
    ["M9", 117.660, 75.520],
    ["M9", 117.660, 77.520],
    ["M9", 117.660, 79.520],
    ["M9", 117.660, 81.520],
    ["M9", 117.660, 83.520],
    ["M9", 117.660, 85.520],
    ["M9", 117.660, 87.520],
    ["M9", 111.660, 69.520],
    ["M9", 111.660, 71.520],
    ["M9", 111.660, 73.520],
    ["M9", 111.660, 75.520],
    ["M9", 111.660, 77.520],
    ["M9", 111.660, 79.520],
    ["M9", 111.660, 81.520],
    ["M9", 111.660, 83.520],
    ["M9", 111.660, 85.520],
    ["M9", 111.660, 87.520],
    ["M9", 75.660, 119.520],
    ["M9", 75.660, 121.520],
    ["M9", 75.660, 123.520],
    ["M9", 75.660, 125.520],
    ["M9", 75.660, 127.520],
    ["M9", 75.660, 129.520],
    ["M9", 75.660, 131.520],
    ["M9", 75.660, 133.520],
    ["M9", 75.660, 135.520],
    ["M9", 75.660, 137.520],
    ["M9", 69.660, 119.520],
    ["M9", 69.660, 121.520],
    ["M9", 69.660, 123.520],
    ["M9", 69.660, 125.520],
    ["M9", 69.660, 127.520],
    ["M9", 69.660, 129.520],
    ["M9", 69.660, 131.520],
    ["M9", 69.660, 133.520],
    ["M9", 69.660, 135.520],
    ["M9", 69.660, 137.520],
    ["M9", 63.660, 119.520],
    ["M9", 63.660, 121.520],
    ["M9", 63.660, 123.520],
    ["M9", 63.660, 125.520],
    ["M9", 63.660, 127.520],
    ["M9", 63.660, 129.520],
    ["M9", 63.660, 131.520],
    ["M9", 63.660, 133.520],
    ["M9", 63.660, 135.520],
    ["M9", 63.660, 137.520],
    ["M9", 57.660, 119.520],
    ["M9", 57.660, 121.520],
    ["M9", 57.660, 123.520],
    ["M9", 57.660, 125.520],
    ["M9", 57.660, 127.520],
    ["M9", 57.660, 129.520],
    ["M9", 57.660, 131.520],
    ["M9", 57.660, 133.520],
    ["M9", 57.660, 135.520],
    ["M9", 57.660, 137.520],
    ["M9", 171.660, 119.520],
    ["M9", 171.660, 121.520],
    ["M9", 171.660, 123.520],
    ["M9", 171.660, 125.520],
    ["M9", 171.660, 127.520],
    ["M9", 171.660, 129.520],
    ["M9", 171.660, 131.520],
    ["M9", 171.660, 133.520],
    ["M9", 171.660, 135.520],
    ["M9", 171.660, 137.520],
    ["M9", 165.660, 119.520],
    ["M9", 165.660, 121.520],
    ["M9", 165.660, 123.520],
    ["M9", 165.660, 125.520],
    ["M9", 165.660, 127.520],
    ["M9", 165.660, 129.520],
    ["M9", 165.660, 131.520],
    ["M9", 165.660, 133.520],
    ["M9", 165.660, 135.520],
    ["M9", 165.660, 137.520],
    ["M9", 159.660, 119.520],
    ["M9", 159.660, 121.520],
    ["M9", 159.660, 123.520],
    ["M9", 159.660, 125.520],
    ["M9", 159.660, 127.520],
    ["M9", 159.660, 129.520],
    ["M9", 159.660, 131.520],
    ["M9", 159.660, 133.520],
    ["M9", 159.660, 135.520],
    ["M9", 159.660, 137.520],
    ["M9", 21.660, 169.520],
    ["M9", 21.660, 171.520],
    ["M9", 21.660, 173.520],
    ["M9", 21.660, 175.520],
    ["M9", 21.660, 177.520],
    ["M9", 21.660, 179.520],
    ["M9", 21.660, 181.520],
    ["M9", 21.660, 183.520],
    ["M9", 21.660, 185.520],
    ["M9", 21.660, 187.520],
    ["M9", 15.660, 169.520],
    ["M9", 15.660, 171.520],
    ["M9", 15.660, 173.520],
    ["M9", 15.660, 175.520],
    ["M9", 15.660, 177.520],
    ["M9", 15.660, 179.520],
    ["M9", 15.660, 181.520],
    ["M9", 15.660, 183.520],
    ["M9", 15.660, 185.520],
    ["M9", 15.660, 187.520],
    ["M9", 9.660, 169.520],
    ["M9", 9.660, 171.520],
    ["M9", 9.660, 173.520],
    ["M9", 9.660, 175.520],
    ["M9", 9.660, 177.520],
    ["M9", 9.660, 179.520],
    ["M9", 9.660, 181.520],
    ["M9", 9.660, 183.520],
    ["M9", 9.660, 185.520],
    ["M9", 9.660, 187.520],
    ["M9", 123.660, 169.520],
    ["M9", 123.660, 171.520],
    ["M9", 123.660, 173.520],
    ["M9", 123.660, 175.520],
    ["M9", 123.660, 177.520],
    ["M9", 123.660, 179.520],
    ["M9", 123.660, 181.520],
    ["M9", 123.660, 183.520],
    ["M9", 123.660, 185.520],
    ["M9", 123.660, 187.520],
    ["M9", 117.660, 169.520],
    ["M9", 117.660, 171.520],
    ["M9", 117.660, 173.520],
    ["M9", 117.660, 175.520],
    ["M9", 117.660, 177.520],
    ["M9", 117.660, 179.520],
    ["M9", 117.660, 181.520],
    ["M9", 117.660, 183.520],
    ["M9", 117.660, 185.520],
    ["M9", 117.660, 187.520],
    ["M9", 111.660, 169.520],
    ["M9", 111.660, 171.520],
    ["M9", 111.660, 173.520],
    ["M9", 111.660, 175.520],
    ["M9", 111.660, 177.520],
    ["M9", 111.660, 179.520],
    ["M9", 111.660, 181.520],
    ["M9", 111.660, 183.520],
    ["M9", 111.660, 185.520],
    ["M9", 111.660, 187.520],
    ["M9", 75.660, 219.520],
    ["M9", 75.660, 221.520],
    ["M9", 75.660, 223.520],
    ["M9", 75.660, 225.520],
    ["M9", 75.660, 227.520],
    ["M9", 75.660, 229.520],
    ["M9", 75.660, 231.520],
    ["M9", 75.660, 233.520],
    ["M9", 75.660, 235.520],
    ["M9", 75.660, 237.520],
    ["M9", 69.660, 219.520],
    ["M9", 69.660, 221.520],
    ["M9", 69.660, 223.520],
    ["M9", 69.660, 225.520],
    ["M9", 69.660, 227.520],
    ["M9", 69.660, 229.520],
    ["M9", 69.660, 231.520],
    ["M9", 69.660, 233.520],
    ["M9", 69.660, 235.520],
    ["M9", 69.660, 237.520],
    ["M9", 63.660, 219.520],
    ["M9", 63.660, 221.520],
    ["M9", 63.660, 223.520],
    ["M9", 63.660, 225.520],
    ["M9", 63.660, 227.520],
    ["M9", 63.660, 229.520],
    ["M9", 63.660, 231.520],
    ["M9", 63.660, 233.520],
    ["M9", 63.660, 235.520],
    ["M9", 63.660, 237.520],
    ["M9", 57.660, 219.520],
    ["M9", 57.660, 221.520],
    ["M9", 57.660, 223.520],
    ["M9", 57.660, 225.520],
    ["M9", 57.660, 227.520],
    ["M9", 57.660, 229.520],
    ["M9", 57.660, 231.520],
    ["M9", 57.660, 233.520],
    ["M9", 57.660, 235.520],
    ["M9", 57.660, 237.520],
    ["M9", 171.660, 219.520],
    ["M9", 171.660, 221.520],
    ["M9", 171.660, 223.520],
    ["M9", 171.660, 225.520],
    ["M9", 171.660, 227.520],
    ["M9", 171.660, 229.520],
    ["M9", 171.660, 231.520],
    ["M9", 171.660, 233.520],
    ["M9", 171.660, 235.520],
    ["M9", 171.660, 237.520],
    ["M9", 165.660, 219.520],
    ["M9", 165.660, 221.520],
    ["M9", 165.660, 223.520],
    ["M9", 165.660, 225.520],
    ["M9", 165.660, 227.520],
    ["M9", 165.660, 229.520],
    ["M9", 165.660, 231.520],
    ["M9", 165.660, 233.520],
    ["M9", 165.660, 235.520],
    ["M9", 165.660, 237.520],
    ["M9", 159.660, 219.520],
    ["M9", 159.660, 221.520],
    ["M9", 159.660, 223.520],
    ["M9", 159.660, 225.520],
    ["M9", 159.660, 227.520],
    ["M9", 159.660, 229.520],
    ["M9", 159.660, 231.520],
    ["M9", 159.660, 233.520],
    ["M9", 159.660, 235.520],
    ["M9", 159.660, 237.520],
]
sources.VSS = [
    ["M9", 24.660, 19.520],
    ["M9", 24.660, 21.520],
    ["M9", 24.660, 23.520],
    ["M9", 24.660, 25.520],
    ["M9", 24.660, 27.520],
    ["M9", 24.660, 29.520],
    ["M9", 24.660, 31.520],
    ["M9", 24.660, 33.520],
    ["M9", 24.660, 35.520],
    ["M9", 24.660, 37.520],
    ["M9", 18.660, 19.520],
    ["M9", 18.660, 21.520],
    ["M9", 18.660, 23.520],
    ["M9", 18.660, 25.520],
    ["M9", 18.660, 27.520],
    ["M9", 18.660, 29.520],
    ["M9", 18.660, 31.520],
    ["M9", 18.660, 33.520],
    ["M9", 18.660, 35.520],
    ["M9", 18.660, 37.520],
    ["M9", 12.660, 19.520],
    ["M9", 12.660, 21.520],
    ["M9", 12.660, 23.520],
    ["M9", 12.660, 25.520],
    ["M9", 12.660, 27.520],
    ["M9", 12.660, 29.520],
    ["M9", 12.660, 31.520],
    ["M9", 12.660, 33.520],
    ["M9", 12.660, 35.520],
    ["M9", 12.660, 37.520],
    ["M9", 126.660, 19.520],
    ["M9", 126.660, 21.520],
    ["M9", 126.660, 23.520],
    ["M9", 126.660, 25.520],
    ["M9", 126.660, 27.520],
    ["M9", 126.660, 29.520],
    ["M9", 126.660, 31.520],
    ["M9", 126.660, 33.520],
    ["M9", 126.660, 35.520],
    ["M9", 126.660, 37.520],
    ["M9", 120.660, 19.520],
    ["M9", 120.660, 21.520],
    ["M9", 120.660, 23.520],
    ["M9", 120.660, 25.520],
    ["M9", 120.660, 27.520],
    ["M9", 120.660, 29.520],
    ["M9", 120.660, 31.520],
    ["M9", 120.660, 33.520],
    ["M9", 120.660, 35.520],
    ["M9", 120.660, 37.520],
    ["M9", 114.660, 19.520],
    ["M9", 114.660, 21.520],
    ["M9", 114.660, 23.520],
    ["M9", 114.660, 25.520],
    ["M9", 114.660, 27.520],
    ["M9", 114.660, 29.520],
    ["M9", 114.660, 31.520],
    ["M9", 114.660, 33.520],
    ["M9", 114.660, 35.520],
    ["M9", 114.660, 37.520],
    ["M9", 108.660, 19.520],
    ["M9", 108.660, 21.520],
    ["M9", 108.660, 23.520],
    ["M9", 108.660, 25.520],
    ["M9", 108.660, 27.520],
    ["M9", 108.660, 29.520],
    ["M9", 108.660, 31.520],
    ["M9", 108.660, 33.520],
    ["M9", 108.660, 35.520],
    ["M9", 108.660, 37.520],
    ["M9", 72.660, 69.520],
    ["M9", 72.660, 71.520],
    ["M9", 72.660, 73.520],
    ["M9", 72.660, 75.520],
    ["M9", 72.660, 77.520],
    ["M9", 72.660, 79.520],
    ["M9", 72.660, 81.520],
    ["M9", 72.660, 83.520],
    ["M9", 72.660, 85.520],
    ["M9", 72.660, 87.520],
    ["M9", 66.660, 69.520],
    ["M9", 66.660, 71.520],
    ["M9", 66.660, 73.520],
    ["M9", 66.660, 75.520],
    ["M9", 66.660, 77.520],
    ["M9", 66.660, 79.520],
    ["M9", 66.660, 81.520],
    ["M9", 66.660, 83.520],
    ["M9", 66.660, 85.520],
    ["M9", 66.660, 87.520],
    ["M9", 60.660, 69.520],
    ["M9", 60.660, 71.520],
    ["M9", 60.660, 73.520],
    ["M9", 60.660, 75.520],
    ["M9", 60.660, 77.520],
    ["M9", 60.660, 79.520],
    ["M9", 60.660, 81.520],
    ["M9", 60.660, 83.520],
    ["M9", 60.660, 85.520],
    ["M9", 60.660, 87.520],
    ["M9", 174.660, 69.520],
    ["M9", 174.660, 71.520],
    ["M9", 174.660, 73.520],
    ["M9", 174.660, 75.520],
    ["M9", 174.660, 77.520],
    ["M9", 174.660, 79.520],
    ["M9", 174.660, 81.520],
    ["M9", 174.660, 83.520],
    ["M9", 174.660, 85.520],
    ["M9", 174.660, 87.520],
    ["M9", 168.660, 69.520],
    ["M9", 168.660, 71.520],
    ["M9", 168.660, 73.520],
    ["M9", 168.660, 75.520],
    ["M9", 168.660, 77.520],
    ["M9", 168.660, 79.520],
    ["M9", 168.660, 81.520],
    ["M9", 168.660, 83.520],
    ["M9", 168.660, 85.520],
    ["M9", 168.660, 87.520],
    ["M9", 162.660, 69.520],
    ["M9", 162.660, 71.520],
    ["M9", 162.660, 73.520],
    ["M9", 162.660, 75.520],
    ["M9", 162.660, 77.520],
    ["M9", 162.660, 79.520],
    ["M9", 162.660, 81.520],
    ["M9", 162.660, 83.520],
    ["M9", 162.660, 85.520],
    ["M9", 162.660, 87.520],
    ["M9", 24.660, 119.520],
    ["M9", 24.660, 121.520],
    ["M9", 24.660, 123.520],
    ["M9", 24.660, 125.520],
    ["M9", 24.660, 127.520],
    ["M9", 24.660, 129.520],
    ["M9", 24.660, 131.520],
    ["M9", 24.660, 133.520],
    ["M9", 24.660, 135.520],
    ["M9", 24.660, 137.520],
    ["M9", 18.660, 119.520],
    ["M9", 18.660, 121.520],
    ["M9", 18.660, 123.520],
    ["M9", 18.660, 125.520],
    ["M9", 18.660, 127.520],
    ["M9", 18.660, 129.520],
    ["M9", 18.660, 131.520],
    ["M9", 18.660, 133.520],
    ["M9", 18.660, 135.520],
    ["M9", 18.660, 137.520],
    ["M9", 12.660, 119.520],
    ["M9", 12.660, 121.520],
    ["M9", 12.660, 123.520],
    ["M9", 12.660, 125.520],
    ["M9", 12.660, 127.520],
    ["M9", 12.660, 129.520],
    ["M9", 12.660, 131.520],
    ["M9", 12.660, 133.520],
    ["M9", 12.660, 135.520],
    ["M9", 12.660, 137.520],
    ["M9", 126.660, 119.520],
    ["M9", 126.660, 121.520],
    ["M9", 126.660, 123.520],
    ["M9", 126.660, 125.520],
    ["M9", 126.660, 127.520],
    ["M9", 126.660, 129.520],
    ["M9", 126.660, 131.520],
    ["M9", 126.660, 133.520],
    ["M9", 126.660, 135.520],
    ["M9", 126.660, 137.520],
    ["M9", 120.660, 119.520],
    ["M9", 120.660, 121.520],
    ["M9", 120.660, 123.520],
    ["M9", 120.660, 125.520],
    ["M9", 120.660, 127.520],
    ["M9", 120.660, 129.520],
    ["M9", 120.660, 131.520],
    ["M9", 120.660, 133.520],
    ["M9", 120.660, 135.520],
    ["M9", 120.660, 137.520],
    ["M9", 114.660, 119.520],
    ["M9", 114.660, 121.520],
    ["M9", 114.660, 123.520],
    ["M9", 114.660, 125.520],
    ["M9", 114.660, 127.520],
    ["M9", 114.660, 129.520],
    ["M9", 114.660, 131.520],
    ["M9", 114.660, 133.520],
    ["M9", 114.660, 135.520],
    ["M9", 114.660, 137.520],
    ["M9", 108.660, 119.520],
    ["M9", 108.660, 121.520],
    ["M9", 108.660, 123.520],
    ["M9", 108.660, 125.520],
    ["M9", 108.660, 127.520],
    ["M9", 108.660, 129.520],
    ["M9", 108.660, 131.520],
    ["M9", 108.660, 133.520],
    ["M9", 108.660, 135.520],
    ["M9", 108.660, 137.520],
    ["M9", 72.660, 169.520],
    ["M9", 72.660, 171.520],
    ["M9", 72.660, 173.520],
    ["M9", 72.660, 175.520],
    ["M9", 72.660, 177.520],
    ["M9", 72.660, 179.520],
    ["M9", 72.660, 181.520],
    ["M9", 72.660, 183.520],
    ["M9", 72.660, 185.520],
    ["M9", 72.660, 187.520],
    ["M9", 66.660, 169.520],
    ["M9", 66.660, 171.520],
    ["M9", 66.660, 173.520],
    ["M9", 66.660, 175.520],
    ["M9", 66.660, 177.520],
    ["M9", 66.660, 179.520],
    ["M9", 66.660, 181.520],
    ["M9", 66.660, 183.520],
    ["M9", 66.660, 185.520],
    ["M9", 66.660, 187.520],
    ["M9", 60.660, 169.520],
    ["M9", 60.660, 171.520],
    ["M9", 60.660, 173.520],
    ["M9", 60.660, 175.520],
    ["M9", 60.660, 177.520],
    ["M9", 60.660, 179.520],
    ["M9", 60.660, 181.520],
    ["M9", 60.660, 183.520],
    ["M9", 60.660, 185.520],
    ["M9", 60.660, 187.520],
    ["M9", 174.660, 169.520],
    ["M9", 174.660, 171.520],
    ["M9", 174.660, 173.520],
    ["M9", 174.660, 175.520],
    ["M9", 174.660, 177.520],
    ["M9", 174.660, 179.520],
    ["M9", 174.660, 181.520],
    ["M9", 174.660, 183.520],
    ["M9", 174.660, 185.520],
    ["M9", 174.660, 187.520],
    ["M9", 168.660, 169.520],
    ["M9", 168.660, 171.520],
    ["M9", 168.660, 173.520],
    ["M9", 168.660, 175.520],
    ["M9", 168.660, 177.520],
    ["M9", 168.660, 179.520],
    ["M9", 168.660, 181.520],
    ["M9", 168.660, 183.520],
    ["M9", 168.660, 185.520],
    ["M9", 168.660, 187.520],
    ["M9", 162.660, 169.520],
    ["M9", 162.660, 171.520],
    ["M9", 162.660, 173.520],
    ["M9", 162.660, 175.520],
    ["M9", 162.660, 177.520],
    ["M9", 162.660, 179.520],
    ["M9", 162.660, 181.520],
    ["M9", 162.660, 183.520],
    ["M9", 162.660, 185.520],
    ["M9", 162.660, 187.520],
    ["M9", 24.660, 219.520],
    ["M9", 24.660, 221.520],
    ["M9", 24.660, 223.520],
    ["M9", 24.660, 225.520],
    ["M9", 24.660, 227.520],
    ["M9", 24.660, 229.520],
    ["M9", 24.660, 231.520],
    ["M9", 24.660, 233.520],
    ["M9", 24.660, 235.520],
    ["M9", 24.660, 237.520],
    ["M9", 18.660, 219.520],
    ["M9", 18.660, 221.520],
    ["M9", 18.660, 223.520],
    ["M9", 18.660, 225.520],
    ["M9", 18.660, 227.520],
    ["M9", 18.660, 229.520],
    ["M9", 18.660, 231.520],
    ["M9", 18.660, 233.520],
    ["M9", 18.660, 235.520],
    ["M9", 18.660, 237.520],
    ["M9", 12.660, 219.520],
    ["M9", 12.660, 221.520],
    ["M9", 12.660, 223.520],
    ["M9", 12.660, 225.520],
    ["M9", 12.660, 227.520],
    ["M9", 12.660, 229.520],
    ["M9", 12.660, 231.520],
    ["M9", 12.660, 233.520],
    ["M9", 12.660, 235.520],
    ["M9", 12.660, 237.520],
    ["M9", 126.660, 219.520],
    ["M9", 126.660, 221.520],
    ["M9", 126.660, 223.520],
    ["M9", 126.660, 225.520],
    ["M9", 126.660, 227.520],
    ["M9", 126.660, 229.520],
    ["M9", 126.660, 231.520],
    ["M9", 126.660, 233.520],
    ["M9", 126.660, 235.520],
    ["M9", 126.660, 237.520],
    ["M9", 120.660, 219.520],
    ["M9", 120.660, 221.520],
    ["M9", 120.660, 223.520],
    ["M9", 120.660, 225.520],
    ["M9", 120.660, 227.520],
    ["M9", 120.660, 229.520],
    ["M9", 120.660, 231.520],
    ["M9", 120.660, 233.520],
    ["M9", 120.660, 235.520],
    ["M9", 120.660, 237.520],
    ["M9", 114.660, 219.520],
    ["M9", 114.660, 221.520],
    ["M9", 114.660, 223.520],
    ["M9", 114.660, 225.520],
    ["M9", 114.660, 227.520],
    ["M9", 114.660, 229.520],
    ["M9", 114.660, 231.520],
    ["M9", 114.660, 233.520],
    ["M9", 114.660, 235.520],
    ["M9", 114.660, 237.520],
    ["M9", 108.660, 219.520],
    ["M9", 108.660, 221.520],
    ["M9", 108.660, 223.520],
    ["M9", 108.660, 225.520],
    ["M9", 108.660, 227.520],
    ["M9", 108.660, 229.520],
    ["M9", 108.660, 231.520],
    ["M9", 108.660, 233.520],
    ["M9", 108.660, 235.520],
    ["M9", 108.660, 237.520],
]
