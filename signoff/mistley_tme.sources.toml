# IR feed points, written by scripts/ir_sources.tcl from the placed database; do not edit by hand
[power]
sources.VDD = [
    ["M7", 4.740, 3.240],
    ["M7", 4.740, 16.200],
    ["M7", 4.740, 29.160],
    ["M7", 4.740, 42.120],
    ["M7", 4.740, 55.080],
    ["M7", 4.740, 68.040],
    ["M7", 4.740, 81.000],
    ["M7", 4.740, 93.960],
    ["M7", 4.740, 106.920],
    ["M7", 15.540, 3.240],
    ["M7", 15.540, 16.200],
    ["M7", 15.540, 29.160],
    ["M7", 15.540, 42.120],
    ["M7", 15.540, 55.080],
    ["M7", 15.540, 68.040],
    ["M7", 15.540, 81.000],
    ["M7", 15.540, 93.960],
    ["M7", 15.540, 106.920],
    ["M7", 26.340, 3.240],
    ["M7", 26.340, 16.200],
    ["M7", 26.340, 29.160],
    ["M7", 26.340, 42.120],
    ["M7", 26.340, 55.080],
    ["M7", 26.340, 68.040],
    ["M7", 26.340, 81.000],
    ["M7", 26.340, 93.960],
    ["M7", 26.340, 106.920],
    ["M7", 37.140, 3.240],
    ["M7", 37.140, 16.200],
    ["M7", 37.140, 29.160],
    ["M7", 37.140, 42.120],
    ["M7", 37.140, 55.080],
    ["M7", 37.140, 68.040],
    ["M7", 37.140, 81.000],
    ["M7", 37.140, 93.960],
    ["M7", 37.140, 106.920],
    ["M7", 47.940, 3.240],
    ["M7", 47.940, 16.200],
    ["M7", 47.940, 29.160],
    ["M7", 47.940, 42.120],
    ["M7", 47.940, 55.080],
    ["M7", 47.940, 68.040],
    ["M7", 47.940, 81.000],
    ["M7", 47.940, 93.960],
    ["M7", 47.940, 106.920],
    ["M7", 58.740, 3.240],
    ["M7", 58.740, 16.200],
    ["M7", 58.740, 29.160],
    ["M7", 58.740, 42.120],
    ["M7", 58.740, 55.080],
    ["M7", 58.740, 68.040],
    ["M7", 58.740, 81.000],
    ["M7", 58.740, 93.960],
    ["M7", 58.740, 106.920],
    ["M7", 69.540, 3.240],
    ["M7", 69.540, 16.200],
    ["M7", 69.540, 29.160],
    ["M7", 69.540, 42.120],
    ["M7", 69.540, 55.080],
    ["M7", 69.540, 68.040],
    ["M7", 69.540, 81.000],
    ["M7", 69.540, 93.960],
    ["M7", 69.540, 106.920],
    ["M7", 80.340, 3.240],
    ["M7", 80.340, 16.200],
    ["M7", 80.340, 29.160],
    ["M7", 80.340, 42.120],
    ["M7", 80.340, 55.080],
    ["M7", 80.340, 68.040],
    ["M7", 80.340, 81.000],
    ["M7", 80.340, 93.960],
    ["M7", 80.340, 106.920],
    ["M7", 91.140, 3.240],
    ["M7", 91.140, 16.200],
    ["M7", 91.140, 29.160],
    ["M7", 91.140, 42.120],
    ["M7", 91.140, 55.080],
    ["M7", 91.140, 68.040],
    ["M7", 91.140, 81.000],
    ["M7", 91.140, 93.960],
    ["M7", 91.140, 106.920],
    ["M7", 101.940, 3.240],
    ["M7", 101.940, 16.200],
    ["M7", 101.940, 29.160],
    ["M7", 101.940, 42.120],
    ["M7", 101.940, 55.080],
    ["M7", 101.940, 68.040],
    ["M7", 101.940, 81.000],
    ["M7", 101.940, 93.960],
    ["M7", 101.940, 106.920],
    ["M7", 112.740, 3.240],
    ["M7", 112.740, 16.200],
    ["M7", 112.740, 29.160],
    ["M7", 112.740, 42.120],
    ["M7", 112.740, 55.080],
    ["M7", 112.740, 68.040],
    ["M7", 112.740, 81.000],
    ["M7", 112.740, 93.960],
    ["M7", 112.740, 106.920],
    ["M7", 123.540, 3.240],
    ["M7", 123.540, 16.200],
    ["M7", 123.540, 29.160],
    ["M7", 123.540, 42.120],
    ["M7", 123.540, 55.080],
    ["M7", 123.540, 68.040],
    ["M7", 123.540, 81.000],
    ["M7", 123.540, 93.960],
    ["M7", 123.540, 106.920],
    ["M7", 134.340, 3.240],
    ["M7", 134.340, 16.200],
    ["M7", 134.340, 29.160],
    ["M7", 134.340, 42.120],
    ["M7", 134.340, 55.080],
    ["M7", 134.340, 68.040],
    ["M7", 134.340, 81.000],
    ["M7", 134.340, 93.960],
    ["M7", 134.340, 106.920],
    ["M7", 145.140, 3.240],
    ["M7", 145.140, 16.200],
    ["M7", 145.140, 29.160],
    ["M7", 145.140, 42.120],
    ["M7", 145.140, 55.080],
    ["M7", 145.140, 68.040],
    ["M7", 145.140, 81.000],
    ["M7", 145.140, 93.960],
    ["M7", 145.140, 106.920],
    ["M7", 155.940, 3.240],
    ["M7", 155.940, 16.200],
    ["M7", 155.940, 29.160],
    ["M7", 155.940, 42.120],
    ["M7", 155.940, 55.080],
    ["M7", 155.940, 68.040],
    ["M7", 155.940, 81.000],
    ["M7", 155.940, 93.960],
    ["M7", 155.940, 106.920],
    ["M7", 166.740, 3.240],
    ["M7", 166.740, 16.200],
    ["M7", 166.740, 29.160],
    ["M7", 166.740, 42.120],
    ["M7", 166.740, 55.080],
    ["M7", 166.740, 68.040],
    ["M7", 166.740, 81.000],
    ["M7", 166.740, 93.960],
    ["M7", 166.740, 106.920],
    ["M7", 177.540, 3.240],
    ["M7", 177.540, 16.200],
    ["M7", 177.540, 29.160],
    ["M7", 177.540, 42.120],
    ["M7", 177.540, 55.080],
    ["M7", 177.540, 68.040],
    ["M7", 177.540, 81.000],
    ["M7", 177.540, 93.960],
    ["M7", 177.540, 106.920],
    ["M7", 188.340, 3.240],
    ["M7", 188.340, 16.200],
    ["M7", 188.340, 29.160],
    ["M7", 188.340, 42.120],
    ["M7", 188.340, 55.080],
    ["M7", 188.340, 68.040],
    ["M7", 188.340, 81.000],
    ["M7", 188.340, 93.960],
    ["M7", 188.340, 106.920],
    ["M7", 199.140, 3.240],
    ["M7", 199.140, 16.200],
    ["M7", 199.140, 29.160],
    ["M7", 199.140, 42.120],
    ["M7", 199.140, 55.080],
    ["M7", 199.140, 68.040],
    ["M7", 199.140, 81.000],
    ["M7", 199.140, 93.960],
    ["M7", 199.140, 106.920],
    ["M7", 209.940, 3.240],
    ["M7", 209.940, 16.200],
    ["M7", 209.940, 29.160],
    ["M7", 209.940, 42.120],
    ["M7", 209.940, 55.080],
    ["M7", 209.940, 68.040],
    ["M7", 209.940, 81.000],
    ["M7", 209.940, 93.960],
    ["M7", 209.940, 106.920],
    ["M7", 220.740, 3.240],
    ["M7", 220.740, 16.200],
    ["M7", 220.740, 29.160],
    ["M7", 220.740, 42.120],
    ["M7", 220.740, 55.080],
    ["M7", 220.740, 68.040],
    ["M7", 220.740, 81.000],
    ["M7", 220.740, 93.960],
    ["M7", 220.740, 106.920],
]
sources.VSS = [
    ["M7", 3.780, 9.720],
    ["M7", 3.780, 22.680],
    ["M7", 3.780, 35.640],
    ["M7", 3.780, 48.600],
    ["M7", 3.780, 61.560],
    ["M7", 3.780, 74.520],
    ["M7", 3.780, 87.480],
    ["M7", 3.780, 100.440],
    ["M7", 3.780, 113.400],
    ["M7", 14.580, 9.720],
    ["M7", 14.580, 22.680],
    ["M7", 14.580, 35.640],
    ["M7", 14.580, 48.600],
    ["M7", 14.580, 61.560],
    ["M7", 14.580, 74.520],
    ["M7", 14.580, 87.480],
    ["M7", 14.580, 100.440],
    ["M7", 14.580, 113.400],
    ["M7", 25.380, 9.720],
    ["M7", 25.380, 22.680],
    ["M7", 25.380, 35.640],
    ["M7", 25.380, 48.600],
    ["M7", 25.380, 61.560],
    ["M7", 25.380, 74.520],
    ["M7", 25.380, 87.480],
    ["M7", 25.380, 100.440],
    ["M7", 25.380, 113.400],
    ["M7", 36.180, 9.720],
    ["M7", 36.180, 22.680],
    ["M7", 36.180, 35.640],
    ["M7", 36.180, 48.600],
    ["M7", 36.180, 61.560],
    ["M7", 36.180, 74.520],
    ["M7", 36.180, 87.480],
    ["M7", 36.180, 100.440],
    ["M7", 36.180, 113.400],
    ["M7", 46.980, 9.720],
    ["M7", 46.980, 22.680],
    ["M7", 46.980, 35.640],
    ["M7", 46.980, 48.600],
    ["M7", 46.980, 61.560],
    ["M7", 46.980, 74.520],
    ["M7", 46.980, 87.480],
    ["M7", 46.980, 100.440],
    ["M7", 46.980, 113.400],
    ["M7", 57.780, 9.720],
    ["M7", 57.780, 22.680],
    ["M7", 57.780, 35.640],
    ["M7", 57.780, 48.600],
    ["M7", 57.780, 61.560],
    ["M7", 57.780, 74.520],
    ["M7", 57.780, 87.480],
    ["M7", 57.780, 100.440],
    ["M7", 57.780, 113.400],
    ["M7", 68.580, 9.720],
    ["M7", 68.580, 22.680],
    ["M7", 68.580, 35.640],
    ["M7", 68.580, 48.600],
    ["M7", 68.580, 61.560],
    ["M7", 68.580, 74.520],
    ["M7", 68.580, 87.480],
    ["M7", 68.580, 100.440],
    ["M7", 68.580, 113.400],
    ["M7", 79.380, 9.720],
    ["M7", 79.380, 22.680],
    ["M7", 79.380, 35.640],
    ["M7", 79.380, 48.600],
    ["M7", 79.380, 61.560],
    ["M7", 79.380, 74.520],
    ["M7", 79.380, 87.480],
    ["M7", 79.380, 100.440],
    ["M7", 79.380, 113.400],
    ["M7", 90.180, 9.720],
    ["M7", 90.180, 22.680],
    ["M7", 90.180, 35.640],
    ["M7", 90.180, 48.600],
    ["M7", 90.180, 61.560],
    ["M7", 90.180, 74.520],
    ["M7", 90.180, 87.480],
    ["M7", 90.180, 100.440],
    ["M7", 90.180, 113.400],
    ["M7", 100.980, 9.720],
    ["M7", 100.980, 22.680],
    ["M7", 100.980, 35.640],
    ["M7", 100.980, 48.600],
    ["M7", 100.980, 61.560],
    ["M7", 100.980, 74.520],
    ["M7", 100.980, 87.480],
    ["M7", 100.980, 100.440],
    ["M7", 100.980, 113.400],
    ["M7", 111.780, 9.720],
    ["M7", 111.780, 22.680],
    ["M7", 111.780, 35.640],
    ["M7", 111.780, 48.600],
    ["M7", 111.780, 61.560],
    ["M7", 111.780, 74.520],
    ["M7", 111.780, 87.480],
    ["M7", 111.780, 100.440],
    ["M7", 111.780, 113.400],
    ["M7", 122.580, 9.720],
    ["M7", 122.580, 22.680],
    ["M7", 122.580, 35.640],
    ["M7", 122.580, 48.600],
    ["M7", 122.580, 61.560],
    ["M7", 122.580, 74.520],
    ["M7", 122.580, 87.480],
    ["M7", 122.580, 100.440],
    ["M7", 122.580, 113.400],
    ["M7", 133.380, 9.720],
    ["M7", 133.380, 22.680],
    ["M7", 133.380, 35.640],
    ["M7", 133.380, 48.600],
    ["M7", 133.380, 61.560],
    ["M7", 133.380, 74.520],
    ["M7", 133.380, 87.480],
    ["M7", 133.380, 100.440],
    ["M7", 133.380, 113.400],
    ["M7", 144.180, 9.720],
    ["M7", 144.180, 22.680],
    ["M7", 144.180, 35.640],
    ["M7", 144.180, 48.600],
    ["M7", 144.180, 61.560],
    ["M7", 144.180, 74.520],
    ["M7", 144.180, 87.480],
    ["M7", 144.180, 100.440],
    ["M7", 144.180, 113.400],
    ["M7", 154.980, 9.720],
    ["M7", 154.980, 22.680],
    ["M7", 154.980, 35.640],
    ["M7", 154.980, 48.600],
    ["M7", 154.980, 61.560],
    ["M7", 154.980, 74.520],
    ["M7", 154.980, 87.480],
    ["M7", 154.980, 100.440],
    ["M7", 154.980, 113.400],
    ["M7", 165.780, 9.720],
    ["M7", 165.780, 22.680],
    ["M7", 165.780, 35.640],
    ["M7", 165.780, 48.600],
    ["M7", 165.780, 61.560],
    ["M7", 165.780, 74.520],
    ["M7", 165.780, 87.480],
    ["M7", 165.780, 100.440],
    ["M7", 165.780, 113.400],
    ["M7", 176.580, 9.720],
    ["M7", 176.580, 22.680],
    ["M7", 176.580, 35.640],
    ["M7", 176.580, 48.600],
    ["M7", 176.580, 61.560],
    ["M7", 176.580, 74.520],
    ["M7", 176.580, 87.480],
    ["M7", 176.580, 100.440],
    ["M7", 176.580, 113.400],
    ["M7", 187.380, 9.720],
    ["M7", 187.380, 22.680],
    ["M7", 187.380, 35.640],
    ["M7", 187.380, 48.600],
    ["M7", 187.380, 61.560],
    ["M7", 187.380, 74.520],
    ["M7", 187.380, 87.480],
    ["M7", 187.380, 100.440],
    ["M7", 187.380, 113.400],
    ["M7", 198.180, 9.720],
    ["M7", 198.180, 22.680],
    ["M7", 198.180, 35.640],
    ["M7", 198.180, 48.600],
    ["M7", 198.180, 61.560],
    ["M7", 198.180, 74.520],
    ["M7", 198.180, 87.480],
    ["M7", 198.180, 100.440],
    ["M7", 198.180, 113.400],
    ["M7", 208.980, 9.720],
    ["M7", 208.980, 22.680],
    ["M7", 208.980, 35.640],
    ["M7", 208.980, 48.600],
    ["M7", 208.980, 61.560],
    ["M7", 208.980, 74.520],
    ["M7", 208.980, 87.480],
    ["M7", 208.980, 100.440],
    ["M7", 208.980, 113.400],
    ["M7", 219.780, 9.720],
    ["M7", 219.780, 22.680],
    ["M7", 219.780, 35.640],
    ["M7", 219.780, 48.600],
    ["M7", 219.780, 61.560],
    ["M7", 219.780, 74.520],
    ["M7", 219.780, 87.480],
    ["M7", 219.780, 100.440],
    ["M7", 219.780, 113.400],
]
