draw,windows
vertex_finder,23 24 25 47 50 52 59 63 70 72 74 75 91 95 104 105 108 111 114 118 122 124 125 126 133 144 146 151 153 154 156 163 165 169 176 177 183 187 189 191 192 193 197 198 201 202 203 212 213 214 220 231 232 236 240 244 250 254 257 262 276 279 289 293 305 323
drc_seed1,20 34 39 42 52 62 63 76 78 83 85 87 89 90 93 94 96 97 98 109 122 128 130 141 152 154 156 158 164 165 173 176 179 180 181 184 186 188 190 191 194 199 201 207 209 211 212 221 224 225 230 237 247 249 252 259 261 262 270 274 276 283 284 292 322 327
drc_seed2,9 39 42 43 44 55 57 60 63 71 72 76 77 79 81 84 89 111 113 114 125 127 135 138 142 143 145 146 147 149 152 168 170 173 178 179 180 183 190 193 198 201 202 204 208 213 214 215 222 223 226 229 230 231 233 235 245 255 261 264 276 285 287 289 323 325
drc_seed3,31 44 50 55 56 57 61 63 64 65 66 68 69 75 78 82 85 88 90 93 96 107 110 115 117 124 126 129 130 132 150 151 157 162 167 169 170 173 182 183 188 189 193 194 200 201 202 204 216 221 222 225 232 236 237 238 241 245 255 256 258 267 275 281 289 304
drc_seed4,23 24 27 42 53 54 58 64 66 70 71 73 74 77 90 100 103 105 107 123 125 126 128 129 130 144 145 146 147 148 151 153 158 170 173 174 180 181 184 190 191 197 198 199 203 208 209 210 217 222 223 230 233 236 245 248 251 262 264 272 274 281 282 294 303 316
drc_seed5,8 44 45 52 66 71 76 80 83 91 94 101 103 104 105 116 121 124 127 131 134 136 144 146 152 156 165 168 169 170 176 187 190 191 194 196 203 204 215 220 221 223 226 231 234 236 237 238 248 253 254 255 257 258 260 261 271 274 275 276 280 284 287 289 294 327
drc_seed6,0 17 51 53 54 55 56 57 60 61 62 74 80 87 88 89 90 92 93 94 96 100 107 108 110 114 117 119 120 122 125 134 142 149 154 168 177 179 187 195 200 201 210 211 216 218 219 222 224 228 237 239 244 246 249 250 252 253 263 272 274 275 277 279 280 293
drc_seed7,13 17 19 20 34 44 52 57 61 67 69 70 78 86 88 89 92 94 97 100 110 115 126 127 130 140 146 149 150 157 158 168 172 174 186 187 190 192 195 203 205 214 217 224 226 237 240 243 252 253 254 256 257 259 264 276 280 281 286 288 289 292 303 307 320 327
drc_seed8,3 20 23 30 31 34 41 42 52 53 61 66 67 69 74 78 83 86 95 97 98 103 105 112 115 116 126 134 137 140 144 149 152 162 170 172 174 184 187 193 196 205 207 211 226 227 229 230 232 238 244 245 247 248 251 252 253 255 278 279 280 281 288 294 307 327
drc_seed9,37 39 52 55 56 60 61 79 80 81 82 84 86 94 97 102 108 112 113 114 118 119 121 128 129 130 138 147 148 149 156 158 162 164 167 169 170 174 183 191 195 199 202 210 212 221 223 225 230 234 236 237 238 247 248 252 254 255 256 261 279 282 298 303 306 327
drc_seed10,10 19 22 31 52 58 65 69 71 72 73 74 76 77 89 93 95 97 99 100 102 112 113 117 122 125 130 132 134 136 139 144 147 151 154 164 165 166 168 169 171 172 175 183 186 189 192 206 213 231 232 238 239 247 250 252 261 264 272 278 281 284 285 286 288 316
drc_seed11,12 20 31 52 68 73 91 93 96 103 105 106 111 112 114 116 124 125 128 132 135 138 140 153 156 157 161 163 164 166 167 168 174 187 188 191 192 197 199 204 205 211 213 223 224 225 226 232 235 236 237 251 254 255 257 262 265 270 280 286 295 298 301 305 320 322
drc_seed12,0 9 34 42 54 58 61 63 65 71 74 78 88 94 95 99 101 102 105 110 113 119 123 134 141 142 144 146 149 150 155 163 164 166 168 173 177 178 179 182 187 189 190 191 210 212 214 215 227 229 230 234 237 239 246 252 253 260 261 266 276 282 283 284 305 327
drc_seed13,0 19 32 41 44 45 55 56 67 68 73 76 77 80 82 86 87 89 97 99 100 101 103 105 107 111 118 120 122 127 129 131 135 137 139 156 166 169 181 184 192 193 195 205 210 213 215 218 220 221 223 225 226 231 237 240 261 276 279 283 285 286 303 305 308 320
drc_seed14,0 19 34 36 42 52 63 68 70 74 77 78 81 87 95 97 98 100 104 105 109 112 114 116 120 122 124 126 127 129 130 135 140 148 154 164 167 174 177 179 183 185 189 192 194 197 202 204 206 218 222 230 239 240 244 262 277 278 283 284 285 289 298 305 318 320
drc_seed15,1 19 22 25 33 34 36 39 43 44 49 54 57 58 61 68 74 76 77 83 91 94 96 101 102 103 105 107 109 114 116 117 118 124 129 132 134 137 144 148 155 157 168 176 178 182 183 185 193 197 204 213 221 226 239 244 248 251 254 259 260 263 272 280 284 294
drc_seed16,5 12 22 24 44 47 52 59 60 61 62 69 71 92 95 96 97 99 104 108 110 115 123 125 130 135 140 146 147 148 150 153 158 164 165 171 175 176 178 179 181 185 191 196 200 205 207 209 218 222 227 229 232 237 240 244 249 250 251 256 262 277 278 279 287 306
drc_seed17,23 27 33 63 65 71 72 75 77 78 80 82 91 100 103 105 108 110 122 123 136 137 139 141 142 143 156 158 162 167 169 173 174 176 180 188 192 194 196 198 201 206 210 212 218 221 222 223 226 231 233 236 241 242 246 249 261 262 273 274 275 276 277 281 282 326
drc_seed18,0 2 18 19 37 39 44 47 53 56 58 59 67 69 72 77 79 87 88 90 94 103 104 107 109 112 114 126 134 140 141 149 150 159 163 167 168 175 176 177 181 185 187 188 193 195 196 198 202 203 205 212 213 218 226 232 234 270 273 274 281 288 294 304 308 316
drc_seed19,19 20 23 24 32 41 44 46 52 56 58 63 78 80 83 98 104 105 106 108 111 113 117 121 124 125 129 135 136 137 141 146 153 161 167 175 176 180 181 185 200 201 209 210 218 221 223 228 230 239 243 249 250 258 265 269 275 276 277 278 283 284 285 289 309 320
drc_seed20,3 7 12 23 25 37 54 56 67 73 78 81 82 85 92 101 106 112 116 117 118 119 120 123 127 135 136 142 144 159 168 171 173 175 176 179 180 183 185 188 189 191 194 196 207 208 209 210 212 213 214 218 221 225 226 230 243 245 250 255 258 284 285 298 305 329
drc_seed21,3 8 10 14 17 23 24 34 52 66 68 73 78 84 90 91 94 99 102 104 105 112 115 120 123 126 129 131 132 133 135 136 140 141 144 153 154 168 170 173 185 186 187 191 199 200 204 208 209 211 216 223 230 233 239 241 261 267 280 281 285 286 301 303 305 316
drc_seed22,2 12 17 23 31 34 40 41 46 50 60 61 62 65 66 68 73 75 77 81 85 86 87 93 98 101 102 111 122 129 130 133 138 141 144 148 154 158 176 179 189 190 191 203 210 211 215 224 225 228 231 233 235 237 248 252 253 257 260 270 272 276 277 288 300 329
drc_seed23,9 39 55 57 63 68 71 75 76 79 81 91 96 98 104 110 127 129 136 140 144 151 154 158 166 168 169 175 177 180 186 196 199 201 204 205 209 211 213 216 218 221 222 223 224 228 233 236 238 239 240 241 249 253 263 270 273 276 278 280 284 297 303 305 306 322
drc_seed24,7 8 17 47 61 62 66 67 77 79 85 87 94 98 99 107 108 113 116 117 119 120 121 123 127 129 132 136 137 139 143 146 149 158 163 174 175 176 180 182 191 196 199 200 205 207 208 215 219 222 224 225 229 248 254 261 262 264 267 275 276 279 283 304 310 325
drc_seed25,22 41 42 53 63 65 67 70 74 77 78 79 82 86 87 113 114 117 118 120 133 138 139 140 143 147 148 149 151 153 155 162 167 175 180 181 183 186 187 189 193 196 197 199 201 202 204 206 225 228 233 236 238 240 242 243 246 250 253 254 258 273 276 280 283 322
drc_seed26,8 13 17 22 24 40 56 57 60 63 67 70 75 77 79 82 84 85 88 99 101 105 111 116 119 137 139 142 144 148 149 163 168 171 172 173 184 186 187 191 193 194 211 214 215 218 219 221 222 223 231 233 238 246 256 257 258 271 273 278 281 282 298 306 308 327
drc_seed27,20 52 56 58 60 61 62 64 66 67 81 88 97 98 99 102 105 108 117 123 125 126 130 131 133 137 139 145 150 155 162 163 165 166 171 172 175 180 184 185 188 190 192 194 195 196 197 199 202 203 211 215 222 235 243 244 250 252 253 261 262 281 282 286 292 301
drc_seed28,1 19 28 37 44 52 62 65 71 72 74 79 82 83 84 86 90 96 101 107 108 114 119 120 122 125 129 137 139 145 148 166 167 170 174 176 179 184 188 190 204 208 216 217 223 224 226 227 232 233 236 237 240 250 254 255 257 261 263 269 271 273 279 283 298 303
drc_seed29,12 14 17 30 40 42 53 54 64 71 76 81 84 90 91 94 97 98 111 114 115 122 123 124 125 129 131 137 144 146 151 165 168 175 176 178 184 185 188 193 200 203 212 215 219 222 224 225 228 235 241 245 247 250 257 258 260 263 264 273 284 288 298 308 309 312
drc_seed30,14 18 20 34 39 41 42 54 56 58 59 61 64 65 68 77 79 83 87 90 96 104 106 109 113 115 128 132 139 141 142 147 149 152 157 161 163 164 168 169 188 190 197 199 204 213 217 218 222 230 232 233 235 245 247 248 253 258 262 273 275 288 303 305 325 327
drc_seed31,25 30 41 43 55 59 60 61 64 65 72 75 77 91 93 94 97 102 105 108 110 111 115 117 128 132 136 139 144 145 146 149 151 152 155 162 164 169 171 172 183 188 191 193 195 196 200 201 203 205 206 213 218 223 231 233 235 240 243 247 255 260 265 275 279 308
drc_seed32,12 15 25 39 40 57 58 63 64 67 77 80 87 94 99 102 108 114 117 122 126 128 131 134 136 137 139 142 143 144 157 161 162 169 188 200 202 208 212 215 217 218 221 224 229 231 234 236 237 238 243 244 254 255 260 262 278 279 281 283 284 285 300 305 316 325
drc_seed33,0 19 21 22 34 44 55 57 64 66 68 78 86 90 101 102 104 105 112 114 123 124 127 129 138 149 151 154 169 180 181 184 186 188 189 190 192 193 197 204 206 211 212 216 222 223 228 230 231 233 234 238 239 249 258 259 262 270 275 277 280 284 298 301 316 327
drc_seed34,4 19 20 25 31 57 58 59 63 67 69 73 78 80 81 86 95 98 99 110 112 115 120 123 134 140 144 146 152 158 159 162 163 165 167 169 171 177 182 184 185 186 187 188 189 190 194 199 203 205 206 211 212 221 226 229 231 236 250 251 252 256 264 272 275 276
drc_seed35,0 8 12 15 22 23 28 30 56 57 58 60 62 66 75 87 100 103 107 108 118 125 126 127 132 136 145 148 149 157 162 172 177 178 179 189 194 195 196 199 201 202 203 204 205 207 211 217 218 225 229 232 235 239 240 241 243 258 260 272 274 276 278 308 320 328
drc_seed36,19 20 28 44 53 56 59 67 72 76 79 85 86 89 90 95 96 98 99 100 107 115 117 122 127 133 134 136 137 142 149 156 163 165 168 176 179 183 184 190 192 204 208 211 214 218 224 225 226 227 229 231 234 241 242 245 248 255 256 262 263 264 273 275 292 309
drc_seed37,0 1 3 6 15 37 43 44 53 54 56 57 58 79 82 83 84 97 103 106 116 118 120 121 123 130 131 134 137 139 144 145 163 165 168 169 173 176 180 184 190 193 196 202 204 205 210 212 213 216 219 225 227 229 232 233 234 237 254 255 260 265 266 269 305 308
drc_seed38,5 17 29 41 47 49 53 55 59 62 63 70 76 77 84 87 91 93 98 100 102 108 113 118 125 127 132 136 139 142 143 152 154 156 158 165 180 189 194 199 200 202 209 212 213 219 221 222 223 226 227 238 240 246 253 254 255 256 258 259 262 270 283 296 311 316
drc_seed39,12 19 20 32 41 45 52 62 70 88 90 91 95 99 103 106 107 109 121 123 133 138 139 143 144 147 151 155 161 163 166 170 176 178 180 182 183 185 187 195 201 202 207 209 211 217 222 223 225 226 231 238 241 253 257 263 272 273 275 276 279 285 287 295 303 328
drc_seed40,8 12 14 54 58 60 62 65 67 69 72 74 75 77 94 98 100 102 104 105 115 118 119 123 125 127 129 134 138 140 141 151 154 159 161 164 166 185 190 192 193 194 195 212 213 217 220 224 225 227 238 246 249 251 253 254 257 262 272 275 276 277 279 282 301 307
drc_seed41,15 28 39 44 45 57 58 60 69 78 80 84 91 92 99 106 108 116 118 119 125 126 129 132 133 134 135 136 139 145 149 151 157 158 163 165 171 174 175 176 177 183 184 185 192 197 201 202 208 210 215 235 243 253 254 255 256 260 272 273 274 296 298 301 311 317
drc_seed42,12 20 44 60 65 73 77 78 79 81 85 93 98 105 106 107 112 114 116 118 121 125 126 136 137 139 144 145 148 151 154 158 162 168 169 180 185 186 191 193 194 196 197 202 206 210 211 212 220 221 224 237 244 245 251 253 255 262 271 276 277 300 301 305 322 328
drc_seed43,0 17 23 30 42 43 46 52 53 56 58 59 63 74 77 87 92 93 97 102 103 108 111 114 116 121 125 132 133 144 151 152 153 155 159 169 172 180 188 190 195 199 208 212 213 216 218 221 239 244 247 249 252 253 254 255 257 258 263 270 272 281 283 286 294 325
drc_seed44,0 17 18 21 23 54 55 56 57 61 70 74 79 85 87 88 89 91 97 99 101 102 103 107 109 111 118 122 126 132 133 137 141 143 146 156 165 166 174 175 179 187 195 199 203 220 225 228 233 241 244 246 247 248 251 253 254 274 278 279 281 284 286 295 304 307
drc_seed45,0 9 19 25 45 52 56 57 61 67 69 76 78 89 94 104 106 110 111 112 116 119 120 124 126 143 144 145 146 151 152 153 154 157 168 171 175 176 180 188 189 191 195 197 203 211 212 213 217 220 222 227 235 248 249 253 256 261 265 276 278 294 295 305 317 327
drc_seed46,0 53 55 56 58 63 67 71 76 78 81 84 86 87 93 94 98 101 102 106 107 109 110 112 115 116 119 130 136 139 140 141 146 148 161 166 167 169 171 172 174 175 177 186 199 209 211 215 225 232 233 235 237 238 240 243 245 250 251 252 274 289 293 295 301 305
drc_seed47,0 20 22 37 39 41 47 50 53 60 69 77 78 85 86 89 93 101 102 103 106 118 122 123 125 128 135 138 142 147 149 151 154 158 165 167 171 173 177 181 182 183 188 193 194 198 202 206 213 215 223 227 230 231 233 234 239 248 250 264 277 281 282 283 284 305
drc_seed48,0 8 9 23 25 32 37 45 52 56 59 65 73 74 75 76 78 79 80 84 91 95 99 102 103 105 112 115 116 118 126 127 129 132 135 138 143 145 149 162 164 172 173 180 186 189 190 203 204 210 212 213 214 222 237 239 241 242 244 248 251 254 255 272 273 328
drc_seed49,3 12 21 22 29 30 41 42 57 59 66 70 76 78 84 87 94 98 99 100 102 104 105 108 111 113 118 149 150 151 154 159 165 168 169 170 179 180 190 191 195 204 205 207 218 221 224 225 226 228 232 237 239 246 247 253 254 255 266 269 272 273 275 281 284 305
drc_seed50,10 34 37 44 52 54 55 56 62 67 72 74 82 86 87 88 90 95 99 101 102 106 112 117 125 128 131 132 137 144 148 162 167 168 169 170 171 173 183 184 185 187 190 192 200 206 215 216 222 223 224 230 232 234 241 251 254 255 260 262 264 275 276 288 303 305
drc_seed51,17 34 45 52 56 80 85 91 93 94 99 100 101 103 110 116 125 128 129 131 137 143 144 149 150 158 162 168 171 172 177 179 181 185 187 188 191 195 201 202 209 210 212 218 222 224 227 228 233 236 238 240 243 244 259 264 265 274 277 279 280 292 294 295 300 303
drc_seed52,0 6 30 37 50 58 64 75 76 77 78 81 82 89 91 92 94 96 107 110 111 117 122 124 129 131 139 143 144 147 150 153 154 159 163 170 174 176 179 181 186 187 189 192 193 195 198 202 213 216 224 226 227 231 232 233 239 241 243 259 270 272 279 281 286 301
drc_seed53,2 15 22 28 30 31 34 45 50 54 56 62 74 82 84 89 96 103 111 112 115 118 121 124 132 136 139 140 142 148 154 161 163 165 166 168 172 182 185 187 210 212 216 217 218 224 229 232 250 253 254 255 256 257 261 263 269 271 273 275 276 288 298 308 309 310
drc_seed54,12 19 20 30 39 42 52 53 54 56 72 77 81 83 94 95 101 103 105 106 107 112 114 115 117 130 133 134 140 141 143 147 170 173 178 179 181 182 186 187 193 194 200 202 211 218 222 223 224 228 231 236 238 240 242 250 257 259 261 267 273 275 281 282 284 285
drc_seed55,8 12 22 27 42 44 47 52 53 54 68 71 76 77 78 80 81 89 90 94 95 99 100 102 106 108 115 127 132 139 141 142 145 146 147 152 154 161 166 167 176 181 191 192 200 201 202 205 211 221 223 230 236 242 250 253 254 255 258 266 279 282 284 305 306 323
drc_seed56,0 31 34 53 59 64 70 72 76 86 89 97 99 103 107 115 121 122 123 127 130 132 135 137 140 141 145 146 150 159 161 172 173 175 178 179 180 183 185 186 193 194 196 197 199 200 202 213 219 226 229 231 234 235 238 241 250 257 258 266 273 274 276 277 294 320
drc_seed57,3 9 24 34 42 53 55 58 71 72 77 79 81 84 95 96 105 106 108 109 115 116 121 122 128 129 136 139 140 144 147 149 158 162 171 173 182 185 189 190 193 196 199 209 212 215 221 226 227 241 242 243 244 245 256 258 263 264 265 275 278 281 295 306 323 328
drc_seed58,12 19 27 43 44 47 52 56 57 62 65 66 67 68 74 80 82 89 92 95 100 106 118 124 125 127 128 129 130 136 137 139 145 146 150 163 166 169 170 175 178 180 181 189 190 193 197 202 211 214 215 216 217 236 237 239 247 248 249 253 257 263 278 280 283 310
drc_seed59,20 28 36 43 47 55 65 67 72 76 80 82 84 87 90 91 108 112 124 129 130 135 139 140 145 146 148 149 150 157 159 164 167 169 171 175 183 185 186 196 197 207 212 214 216 219 220 222 225 226 232 237 238 240 247 250 253 255 256 257 260 262 265 269 298 327
drc_seed60,19 21 24 27 28 41 65 72 77 80 82 84 85 86 99 101 106 119 122 123 124 125 127 128 133 135 141 142 149 163 169 173 174 178 179 180 183 185 187 188 190 191 192 205 209 214 218 221 224 225 235 239 241 248 250 251 252 261 273 275 278 283 298 303 305 306
drc_seed61,1 11 15 22 25 37 41 55 70 72 74 80 83 84 91 99 103 105 107 108 111 112 114 123 126 127 128 131 132 136 157 165 167 168 176 181 187 192 193 195 202 204 208 209 211 221 222 224 226 230 231 234 239 240 247 250 256 259 266 272 274 278 285 288 298 322
drc_seed62,31 50 53 60 63 64 66 69 70 73 75 79 81 86 95 98 100 101 102 104 106 109 111 115 118 121 131 134 139 141 144 150 151 157 163 165 167 168 172 174 176 189 190 199 202 207 209 212 221 226 228 233 235 236 242 247 250 259 260 261 275 276 280 281 283 326
drc_seed63,7 12 26 37 41 52 54 59 60 63 68 69 74 77 81 84 86 94 95 100 105 111 117 118 119 120 127 129 132 140 142 143 147 151 154 163 166 167 175 179 180 181 184 186 187 190 195 196 215 218 220 221 227 230 232 234 245 246 252 253 275 285 298 300 306 309
drc_seed64,22 44 45 50 52 54 55 58 59 61 63 69 73 75 77 91 99 101 108 109 113 116 118 119 121 124 125 126 135 136 143 144 148 152 164 167 168 172 173 174 187 190 191 192 194 198 205 210 211 215 219 220 224 227 233 238 242 255 256 257 260 262 275 281 307 323
drc_seed65,8 14 25 36 39 41 42 47 50 53 59 72 74 79 92 93 95 99 101 103 111 113 122 124 125 130 133 135 136 141 148 155 156 164 167 171 172 177 180 182 187 202 207 210 216 219 221 224 226 234 235 239 246 252 254 255 256 274 278 283 288 300 301 307 320 328
drc_seed66,20 25 46 53 59 69 77 83 91 96 99 100 101 103 113 114 121 124 130 137 139 141 144 146 147 149 151 152 154 156 161 166 170 172 177 180 184 190 196 200 201 202 204 206 208 213 220 221 224 227 230 235 238 240 250 253 258 259 261 264 273 282 284 285 317 328
drc_seed67,17 22 51 66 72 77 84 85 87 92 95 104 111 115 116 124 128 130 133 140 142 150 152 156 157 159 164 167 172 173 174 176 177 178 180 181 183 193 195 201 202 214 216 217 219 221 224 228 233 238 240 247 251 255 258 259 265 266 272 278 282 286 293 316 322 323
