# Feed points of the supplies under the bump pads, written by the floorplan stage (flow/power_grid.tcl)
# from the bump list and the M9 straps: 20 um pads, points 2.0 um apart along each own-rail strap
[power]
sources.VDD = [
    ["M9", 21.660, 19.520],
    ["M9", 21.660, 21.520],
    ["M9", 21.660, 23.520],
    ["M9", 21.660, 25.520],
    ["M9", 21.660, 27.520],
    ["M9", 21.660, 29.520],
    ["M9", 21.660, 31.520],
    ["M9", 21.660, 33.520],
    ["M9", 21.660, 35.520],
    ["M9", 21.660, 37.520],
    ["M9", 15.660, 19.520],
    ["M9", 15.660, 21.520],
    ["M9", 15.660, 23.520],
    ["M9", 15.660, 25.520],
    ["M9", 15.660, 27.520],
    ["M9", 15.660, 29.520],
    ["M9", 15.660, 31.520],
    ["M9", 15.660, 33.520],
    ["M9", 15.660, 35.520],
    ["M9", 15.660, 37.520],
    ["M9", 9.660, 19.520],
    ["M9", 9.660, 21.520],
    ["M9", 9.660, 23.520],
    ["M9", 9.660, 25.520],
    ["M9", 9.660, 27.520],
    ["M9", 9.660, 29.520],
    ["M9", 9.660, 31.520],
    ["M9", 9.660, 33.520],
    ["M9", 9.660, 35.520],
    ["M9", 9.660, 37.520],
    ["M9", 123.660, 19.520],
    ["M9", 123.660, 21.520],
    ["M9", 123.660, 23.520],
    ["M9", 123.660, 25.520],
    ["M9", 123.660, 27.520],
    ["M9", 123.660, 29.520],
    ["M9", 123.660, 31.520],
    ["M9", 123.660, 33.520],
    ["M9", 123.660, 35.520],
    ["M9", 123.660, 37.520],
    ["M9", 117.660, 19.520],
    ["M9", 117.660, 21.520],
    ["M9", 117.660, 23.520],
    ["M9", 117.660, 25.520],
    ["M9", 117.660, 27.520],
    ["M9", 117.660, 29.520],
    ["M9", 117.660, 31.520],
    ["M9", 117.660, 33.520],
    ["M9", 117.660, 35.520],
    ["M9", 117.660, 37.520],
    ["M9", 111.660, 19.520],
    ["M9", 111.660, 21.520],
    ["M9", 111.660, 23.520],
    ["M9", 111.660, 25.520],
    ["M9", 111.660, 27.520],
    ["M9", 111.660, 29.520],
    ["M9", 111.660, 31.520],
    ["M9", 111.660, 33.520],
    ["M9", 111.660, 35.520],
    ["M9", 111.660, 37.520],
    ["M9", 75.660, 69.520],
    ["M9", 75.660, 71.520],
    ["M9", 75.660, 73.520],
    ["M9", 75.660, 75.520],
    ["M9", 75.660, 77.520],
    ["M9", 75.660, 79.520],
    ["M9", 75.660, 81.520],
    ["M9", 75.660, 83.520],
    ["M9", 75.660, 85.520],
    ["M9", 75.660, 87.520],
    ["M9", 69.660, 69.520],
    ["M9", 69.660, 71.520],
    ["M9", 69.660, 73.520],
    ["M9", 69.660, 75.520],
    ["M9", 69.660, 77.520],
    ["M9", 69.660, 79.520],
    ["M9", 69.660, 81.520],
    ["M9", 69.660, 83.520],
    ["M9", 69.660, 85.520],
    ["M9", 69.660, 87.520],
    ["M9", 63.660, 69.520],
    ["M9", 63.660, 71.520],
    ["M9", 63.660, 73.520],
    ["M9", 63.660, 75.520],
    ["M9", 63.660, 77.520],
    ["M9", 63.660, 79.520],
    ["M9", 63.660, 81.520],
    ["M9", 63.660, 83.520],
    ["M9", 63.660, 85.520],
    ["M9", 63.660, 87.520],
    ["M9", 57.660, 69.520],
    ["M9", 57.660, 71.520],
    ["M9", 57.660, 73.520],
    ["M9", 57.660, 75.520],
    ["M9", 57.660, 77.520],
    ["M9", 57.660, 79.520],
    ["M9", 57.660, 81.520],
    ["M9", 57.660, 83.520],
    ["M9", 57.660, 85.520],
    ["M9", 57.660, 87.520],
    ["M9", 171.660, 69.520],
    ["M9", 171.660, 71.520],
    ["M9", 171.660, 73.520],
    ["M9", 171.660, 75.520],
    ["M9", 171.660, 77.520],
    ["M9", 171.660, 79.520],
    ["M9", 171.660, 81.520],
    ["M9", 171.660, 83.520],
    ["M9", 171.660, 85.520],
    ["M9", 171.660, 87.520],
    ["M9", 165.660, 69.520],
    ["M9", 165.660, 71.520],
    ["M9", 165.660, 73.520],
    ["M9", 165.660, 75.520],
    ["M9", 165.660, 77.520],
    ["M9", 165.660, 79.520],
    ["M9", 165.660, 81.520],
    ["M9", 165.660, 83.520],
    ["M9", 165.660, 85.520],
    ["M9", 165.660, 87.520],
    ["M9", 159.660, 69.520],
    ["M9", 159.660, 71.520],
    ["M9", 159.660, 73.520],
    ["M9", 159.660, 75.520],
    ["M9", 159.660, 77.520],
    ["M9", 159.660, 79.520],
    ["M9", 159.660, 81.520],
    ["M9", 159.660, 83.520],
    ["M9", 159.660, 85.520],
    ["M9", 159.660, 87.520],
    ["M9", 21.660, 119.520],
    ["M9", 21.660, 121.520],
    ["M9", 21.660, 123.520],
    ["M9", 21.660, 125.520],
    ["M9", 21.660, 127.520],
    ["M9", 21.660, 129.520],
    ["M9", 21.660, 131.520],
    ["M9", 21.660, 133.520],
    ["M9", 21.660, 135.520],
    ["M9", 21.660, 137.520],
    ["M9", 15.660, 119.520],
    ["M9", 15.660, 121.520],
    ["M9", 15.660, 123.520],
    ["M9", 15.660, 125.520],
    ["M9", 15.660, 127.520],
    ["M9", 15.660, 129.520],
    ["M9", 15.660, 131.520],
    ["M9", 15.660, 133.520],
    ["M9", 15.660, 135.520],
    ["M9", 15.660, 137.520],
    ["M9", 9.660, 119.520],
    ["M9", 9.660, 121.520],
    ["M9", 9.660, 123.520],
    ["M9", 9.660, 125.520],
    ["M9", 9.660, 127.520],
    ["M9", 9.660, 129.520],
    ["M9", 9.660, 131.520],
    ["M9", 9.660, 133.520],
    ["M9", 9.660, 135.520],
    ["M9", 9.660, 137.520],
    ["M9", 123.660, 119.520],
    ["M9", 123.660, 121.520],
    ["M9", 123.660, 123.520],
    ["M9", 123.660, 125.520],
    ["M9", 123.660, 127.520],
    ["M9", 123.660, 129.520],
    ["M9", 123.660, 131.520],
    ["M9", 123.660, 133.520],
    ["M9", 123.660, 135.520],
    ["M9", 123.660, 137.520],
    ["M9", 117.660, 119.520],
    ["M9", 117.660, 121.520],
    ["M9", 117.660, 123.520],
    ["M9", 117.660, 125.520],
    ["M9", 117.660, 127.520],
    ["M9", 117.660, 129.520],
    ["M9", 117.660, 131.520],
    ["M9", 117.660, 133.520],
    ["M9", 117.660, 135.520],
    ["M9", 117.660, 137.520],
    ["M9", 111.660, 119.520],
    ["M9", 111.660, 121.520],
    ["M9", 111.660, 123.520],
    ["M9", 111.660, 125.520],
    ["M9", 111.660, 127.520],
    ["M9", 111.660, 129.520],
    ["M9", 111.660, 131.520],
    ["M9", 111.660, 133.520],
    ["M9", 111.660, 135.520],
    ["M9", 111.660, 137.520],
    ["M9", 75.660, 169.520],
    ["M9", 75.660, 171.520],
    ["M9", 75.660, 173.520],
    ["M9", 75.660, 175.520],
    ["M9", 75.660, 177.520],
    ["M9", 75.660, 179.520],
    ["M9", 75.660, 181.520],
    ["M9", 75.660, 183.520],
    ["M9", 75.660, 185.520],
    ["M9", 75.660, 187.520],
    ["M9", 69.660, 169.520],
    ["M9", 69.660, 171.520],
    ["M9", 69.660, 173.520],
    ["M9", 69.660, 175.520],
    ["M9", 69.660, 177.520],
    ["M9", 69.660, 179.520],
    ["M9", 69.660, 181.520],
    ["M9", 69.660, 183.520],
    ["M9", 69.660, 185.520],
    ["M9", 69.660, 187.520],
    ["M9", 63.660, 169.520],
    ["M9", 63.660, 171.520],
    ["M9", 63.660, 173.520],
    ["M9", 63.660, 175.520],
    ["M9", 63.660, 177.520],
    ["M9", 63.660, 179.520],
    ["M9", 63.660, 181.520],
    ["M9", 63.660, 183.520],
    ["M9", 63.660, 185.520],
    ["M9", 63.660, 187.520],
    ["M9", 57.660, 169.520],
    ["M9", 57.660, 171.520],
    ["M9", 57.660, 173.520],
    ["M9", 57.660, 175.520],
    ["M9", 57.660, 177.520],
    ["M9", 57.660, 179.520],
    ["M9", 57.660, 181.520],
    ["M9", 57.660, 183.520],
    ["M9", 57.660, 185.520],
    ["M9", 57.660, 187.520],
    ["M9", 171.660, 169.520],
    ["M9", 171.660, 171.520],
    ["M9", 171.660, 173.520],
    ["M9", 171.660, 175.520],
    ["M9", 171.660, 177.520],
    ["M9", 171.660, 179.520],
    ["M9", 171.660, 181.520],
    ["M9", 171.660, 183.520],
    ["M9", 171.660, 185.520],
    ["M9", 171.660, 187.520],
    ["M9", 165.660, 169.520],
    ["M9", 165.660, 171.520],
    ["M9", 165.660, 173.520],
    ["M9", 165.660, 175.520],
    ["M9", 165.660, 177.520],
    ["M9", 165.660, 179.520],
    ["M9", 165.660, 181.520],
    ["M9", 165.660, 183.520],
    ["M9", 165.660, 185.520],
    ["M9", 165.660, 187.520],
    ["M9", 159.660, 169.520],
    ["M9", 159.660, 171.520],
    ["M9", 159.660, 173.520],
    ["M9", 159.660, 175.520],
    ["M9", 159.660, 177.520],
    ["M9", 159.660, 179.520],
    ["M9", 159.660, 181.520],
    ["M9", 159.660, 183.520],
    ["M9", 159.660, 185.520],
    ["M9", 159.660, 187.520],
    ["M9", 21.660, 219.520],
    ["M9", 21.660, 221.520],
    ["M9", 21.660, 223.520],
    ["M9", 21.660, 225.520],
    ["M9", 21.660, 227.520],
    ["M9", 21.660, 229.520],
    ["M9", 21.660, 231.520],
    ["M9", 21.660, 233.520],
    ["M9", 21.660, 235.520],
    ["M9", 21.660, 237.520],
    ["M9", 15.660, 219.520],
    ["M9", 15.660, 221.520],
    ["M9", 15.660, 223.520],
    ["M9", 15.660, 225.520],
    ["M9", 15.660, 227.520],
    ["M9", 15.660, 229.520],
    ["M9", 15.660, 231.520],
    ["M9", 15.660, 233.520],
    ["M9", 15.660, 235.520],
    ["M9", 15.660, 237.520],
    ["M9", 9.660, 219.520],
    ["M9", 9.660, 221.520],
    ["M9", 9.660, 223.520],
    ["M9", 9.660, 225.520],
    ["M9", 9.660, 227.520],
    ["M9", 9.660, 229.520],
    ["M9", 9.660, 231.520],
    ["M9", 9.660, 233.520],
    ["M9", 9.660, 235.520],
    ["M9", 9.660, 237.520],
    ["M9", 123.660, 219.520],
    ["M9", 123.660, 221.520],
    ["M9", 123.660, 223.520],
    ["M9", 123.660, 225.520],
    ["M9", 123.660, 227.520],
    ["M9", 123.660, 229.520],
    ["M9", 123.660, 231.520],
    ["M9", 123.660, 233.520],
    ["M9", 123.660, 235.520],
    ["M9", 123.660, 237.520],
    ["M9", 117.660, 219.520],
    ["M9", 117.660, 221.520],
    ["M9", 117.660, 223.520],
    ["M9", 117.660, 225.520],
    ["M9", 117.660, 227.520],
    ["M9", 117.660, 229.520],
    ["M9", 117.660, 231.520],
    ["M9", 117.660, 233.520],
    ["M9", 117.660, 235.520],
    ["M9", 117.660, 237.520],
    ["M9", 111.660, 219.520],
    ["M9", 111.660, 221.520],
    ["M9", 111.660, 223.520],
    ["M9", 111.660, 225.520],
    ["M9", 111.660, 227.520],
    ["M9", 111.660, 229.520],
    ["M9", 111.660, 231.520],
    ["M9", 111.660, 233.520],
    ["M9", 111.660, 235.520],
    ["M9", 111.660, 237.520],
]
sources.VSS = [
    ["M9", 72.660, 19.520],
    ["M9", 72.660, 21.520],
    ["M9", 72.660, 23.520],
    ["M9", 72.660, 25.520],
    ["M9", 72.660, 27.520],
    ["M9", 72.660, 29.520],
    ["M9", 72.660, 31.520],
    ["M9", 72.660, 33.520],
    ["M9", 72.660, 35.520],
    ["M9", 72.660, 37.520],
    ["M9", 66.660, 19.520],
    ["M9", 66.660, 21.520],
    ["M9", 66.660, 23.520],
    ["M9", 66.660, 25.520],
    ["M9", 66.660, 27.520],
    ["M9", 66.660, 29.520],
    ["M9", 66.660, 31.520],
    ["M9", 66.660, 33.520],
    ["M9", 66.660, 35.520],
    ["M9", 66.660, 37.520],
    ["M9", 60.660, 19.520],
    ["M9", 60.660, 21.520],
    ["M9", 60.660, 23.520],
    ["M9", 60.660, 25.520],
    ["M9", 60.660, 27.520],
    ["M9", 60.660, 29.520],
    ["M9", 60.660, 31.520],
    ["M9", 60.660, 33.520],
    ["M9", 60.660, 35.520],
    ["M9", 60.660, 37.520],
    ["M9", 174.660, 19.520],
    ["M9", 174.660, 21.520],
    ["M9", 174.660, 23.520],
    ["M9", 174.660, 25.520],
    ["M9", 174.660, 27.520],
    ["M9", 174.660, 29.520],
    ["M9", 174.660, 31.520],
    ["M9", 174.660, 33.520],
    ["M9", 174.660, 35.520],
    ["M9", 174.660, 37.520],
    ["M9", 168.660, 19.520],
    ["M9", 168.660, 21.520],
    ["M9", 168.660, 23.520],
    ["M9", 168.660, 25.520],
    ["M9", 168.660, 27.520],
    ["M9", 168.660, 29.520],
    ["M9", 168.660, 31.520],
    ["M9", 168.660, 33.520],
    ["M9", 168.660, 35.520],
    ["M9", 168.660, 37.520],
    ["M9", 162.660, 19.520],
    ["M9", 162.660, 21.520],
    ["M9", 162.660, 23.520],
    ["M9", 162.660, 25.520],
    ["M9", 162.660, 27.520],
    ["M9", 162.660, 29.520],
    ["M9", 162.660, 31.520],
    ["M9", 162.660, 33.520],
    ["M9", 162.660, 35.520],
    ["M9", 162.660, 37.520],
    ["M9", 24.660, 69.520],
    ["M9", 24.660, 71.520],
    ["M9", 24.660, 73.520],
    ["M9", 24.660, 75.520],
    ["M9", 24.660, 77.520],
    ["M9", 24.660, 79.520],
    ["M9", 24.660, 81.520],
    ["M9", 24.660, 83.520],
    ["M9", 24.660, 85.520],
    ["M9", 24.660, 87.520],
    ["M9", 18.660, 69.520],
    ["M9", 18.660, 71.520],
    ["M9", 18.660, 73.520],
    ["M9", 18.660, 75.520],
    ["M9", 18.660, 77.520],
    ["M9", 18.660, 79.520],
    ["M9", 18.660, 81.520],
    ["M9", 18.660, 83.520],
    ["M9", 18.660, 85.520],
    ["M9", 18.660, 87.520],
    ["M9", 12.660, 69.520],
    ["M9", 12.660, 71.520],
    ["M9", 12.660, 73.520],
    ["M9", 12.660, 75.520],
    ["M9", 12.660, 77.520],
    ["M9", 12.660, 79.520],
    ["M9", 12.660, 81.520],
    ["M9", 12.660, 83.520],
    ["M9", 12.660, 85.520],
    ["M9", 12.660, 87.520],
    ["M9", 126.660, 69.520],
    ["M9", 126.660, 71.520],
    ["M9", 126.660, 73.520],
    ["M9", 126.660, 75.520],
    ["M9", 126.660, 77.520],
    ["M9", 126.660, 79.520],
    ["M9", 126.660, 81.520],
    ["M9", 126.660, 83.520],
    ["M9", 126.660, 85.520],
    ["M9", 126.660, 87.520],
    ["M9", 120.660, 69.520],
    ["M9", 120.660, 71.520],
    ["M9", 120.660, 73.520],
    ["M9", 120.660, 75.520],
    ["M9", 120.660, 77.520],
    ["M9", 120.660, 79.520],
    ["M9", 120.660, 81.520],
    ["M9", 120.660, 83.520],
    ["M9", 120.660, 85.520],
    ["M9", 120.660, 87.520],
    ["M9", 114.660, 69.520],
    ["M9", 114.660, 71.520],
    ["M9", 114.660, 73.520],
    ["M9", 114.660, 75.520],
    ["M9", 114.660, 77.520],
    ["M9", 114.660, 79.520],
    ["M9", 114.660, 81.520],
    ["M9", 114.660, 83.520],
    ["M9", 114.660, 85.520],
    ["M9", 114.660, 87.520],
    ["M9", 108.660, 69.520],
    ["M9", 108.660, 71.520],
    ["M9", 108.660, 73.520],
    ["M9", 108.660, 75.520],
    ["M9", 108.660, 77.520],
    ["M9", 108.660, 79.520],
    ["M9", 108.660, 81.520],
    ["M9", 108.660, 83.520],
    ["M9", 108.660, 85.520],
    ["M9", 108.660, 87.520],
    ["M9", 72.660, 119.520],
    ["M9", 72.660, 121.520],
    ["M9", 72.660, 123.520],
    ["M9", 72.660, 125.520],
    ["M9", 72.660, 127.520],
    ["M9", 72.660, 129.520],
    ["M9", 72.660, 131.520],
    ["M9", 72.660, 133.520],
    ["M9", 72.660, 135.520],
    ["M9", 72.660, 137.520],
    ["M9", 66.660, 119.520],
    ["M9", 66.660, 121.520],
    ["M9", 66.660, 123.520],
    ["M9", 66.660, 125.520],
    ["M9", 66.660, 127.520],
    ["M9", 66.660, 129.520],
    ["M9", 66.660, 131.520],
    ["M9", 66.660, 133.520],
    ["M9", 66.660, 135.520],
    ["M9", 66.660, 137.520],
    ["M9", 60.660, 119.520],
    ["M9", 60.660, 121.520],
    ["M9", 60.660, 123.520],
    ["M9", 60.660, 125.520],
    ["M9", 60.660, 127.520],
    ["M9", 60.660, 129.520],
    ["M9", 60.660, 131.520],
    ["M9", 60.660, 133.520],
    ["M9", 60.660, 135.520],
    ["M9", 60.660, 137.520],
    ["M9", 174.660, 119.520],
    ["M9", 174.660, 121.520],
    ["M9", 174.660, 123.520],
    ["M9", 174.660, 125.520],
    ["M9", 174.660, 127.520],
    ["M9", 174.660, 129.520],
    ["M9", 174.660, 131.520],
    ["M9", 174.660, 133.520],
    ["M9", 174.660, 135.520],
    ["M9", 174.660, 137.520],
    ["M9", 168.660, 119.520],
    ["M9", 168.660, 121.520],
    ["M9", 168.660, 123.520],
    ["M9", 168.660, 125.520],
    ["M9", 168.660, 127.520],
    ["M9", 168.660, 129.520],
    ["M9", 168.660, 131.520],
    ["M9", 168.660, 133.520],
    ["M9", 168.660, 135.520],
    ["M9", 168.660, 137.520],
    ["M9", 162.660, 119.520],
    ["M9", 162.660, 121.520],
    ["M9", 162.660, 123.520],
    ["M9", 162.660, 125.520],
    ["M9", 162.660, 127.520],
    ["M9", 162.660, 129.520],
    ["M9", 162.660, 131.520],
    ["M9", 162.660, 133.520],
    ["M9", 162.660, 135.520],
    ["M9", 162.660, 137.520],
    ["M9", 24.660, 169.520],
    ["M9", 24.660, 171.520],
    ["M9", 24.660, 173.520],
    ["M9", 24.660, 175.520],
    ["M9", 24.660, 177.520],
    ["M9", 24.660, 179.520],
    ["M9", 24.660, 181.520],
    ["M9", 24.660, 183.520],
    ["M9", 24.660, 185.520],
    ["M9", 24.660, 187.520],
    ["M9", 18.660, 169.520],
    ["M9", 18.660, 171.520],
    ["M9", 18.660, 173.520],
    ["M9", 18.660, 175.520],
    ["M9", 18.660, 177.520],
    ["M9", 18.660, 179.520],
    ["M9", 18.660, 181.520],
    ["M9", 18.660, 183.520],
    ["M9", 18.660, 185.520],
    ["M9", 18.660, 187.520],
    ["M9", 12.660, 169.520],
    ["M9", 12.660, 171.520],
    ["M9", 12.660, 173.520],
    ["M9", 12.660, 175.520],
    ["M9", 12.660, 177.520],
    ["M9", 12.660, 179.520],
    ["M9", 12.660, 181.520],
    ["M9", 12.660, 183.520],
    ["M9", 12.660, 185.520],
    ["M9", 12.660, 187.520],
    ["M9", 126.660, 169.520],
    ["M9", 126.660, 171.520],
    ["M9", 126.660, 173.520],
    ["M9", 126.660, 175.520],
    ["M9", 126.660, 177.520],
    ["M9", 126.660, 179.520],
    ["M9", 126.660, 181.520],
    ["M9", 126.660, 183.520],
    ["M9", 126.660, 185.520],
    ["M9", 126.660, 187.520],
    ["M9", 120.660, 169.520],
    ["M9", 120.660, 171.520],
    ["M9", 120.660, 173.520],
    ["M9", 120.660, 175.520],
    ["M9", 120.660, 177.520],
    ["M9", 120.660, 179.520],
    ["M9", 120.660, 181.520],
    ["M9", 120.660, 183.520],
    ["M9", 120.660, 185.520],
    ["M9", 120.660, 187.520],
    ["M9", 114.660, 169.520],
    ["M9", 114.660, 171.520],
    ["M9", 114.660, 173.520],
    ["M9", 114.660, 175.520],
    ["M9", 114.660, 177.520],
    ["M9", 114.660, 179.520],
    ["M9", 114.660, 181.520],
    ["M9", 114.660, 183.520],
    ["M9", 114.660, 185.520],
    ["M9", 114.660, 187.520],
    ["M9", 108.660, 169.520],
    ["M9", 108.660, 171.520],
    ["M9", 108.660, 173.520],
    ["M9", 108.660, 175.520],
    ["M9", 108.660, 177.520],
    ["M9", 108.660, 179.520],
    ["M9", 108.660, 181.520],
    ["M9", 108.660, 183.520],
    ["M9", 108.660, 185.520],
    ["M9", 108.660, 187.520],
    ["M9", 72.660, 219.520],
    ["M9", 72.660, 221.520],
    ["M9", 72.660, 223.520],
    ["M9", 72.660, 225.520],
    ["M9", 72.660, 227.520],
    ["M9", 72.660, 229.520],
    ["M9", 72.660, 231.520],
    ["M9", 72.660, 233.520],
    ["M9", 72.660, 235.520],
    ["M9", 72.660, 237.520],
    ["M9", 66.660, 219.520],
    ["M9", 66.660, 221.520],
    ["M9", 66.660, 223.520],
    ["M9", 66.660, 225.520],
    ["M9", 66.660, 227.520],
    ["M9", 66.660, 229.520],
    ["M9", 66.660, 231.520],
    ["M9", 66.660, 233.520],
    ["M9", 66.660, 235.520],
    ["M9", 66.660, 237.520],
    ["M9", 60.660, 219.520],
    ["M9", 60.660, 221.520],
    ["M9", 60.660, 223.520],
    ["M9", 60.660, 225.520],
    ["M9", 60.660, 227.520],
    ["M9", 60.660, 229.520],
    ["M9", 60.660, 231.520],
    ["M9", 60.660, 233.520],
    ["M9", 60.660, 235.520],
    ["M9", 60.660, 237.520],
    ["M9", 174.660, 219.520],
    ["M9", 174.660, 221.520],
    ["M9", 174.660, 223.520],
    ["M9", 174.660, 225.520],
    ["M9", 174.660, 227.520],
    ["M9", 174.660, 229.520],
    ["M9", 174.660, 231.520],
    ["M9", 174.660, 233.520],
    ["M9", 174.660, 235.520],
    ["M9", 174.660, 237.520],
    ["M9", 168.660, 219.520],
    ["M9", 168.660, 221.520],
    ["M9", 168.660, 223.520],
    ["M9", 168.660, 225.520],
    ["M9", 168.660, 227.520],
    ["M9", 168.660, 229.520],
    ["M9", 168.660, 231.520],
    ["M9", 168.660, 233.520],
    ["M9", 168.660, 235.520],
    ["M9", 168.660, 237.520],
    ["M9", 162.660, 219.520],
    ["M9", 162.660, 221.520],
    ["M9", 162.660, 223.520],
    ["M9", 162.660, 225.520],
    ["M9", 162.660, 227.520],
    ["M9", 162.660, 229.520],
    ["M9", 162.660, 231.520],
    ["M9", 162.660, 233.520],
    ["M9", 162.660, 235.520],
    ["M9", 162.660, 237.520],
]
