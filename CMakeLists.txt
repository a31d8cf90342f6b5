cmake_minimum_required(VERSION 3.16)
project(elster_eco CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE RelWithDebInfo)
endif()
add_compile_options(-Wall -Wextra -O2)

find_package(ZLIB REQUIRED)

# engine library and command
file(GLOB ECO_SOURCES CONFIGURE_DEPENDS src/*.cpp)
list(REMOVE_ITEM ECO_SOURCES ${CMAKE_CURRENT_SOURCE_DIR}/src/main.cpp)
add_library(eco STATIC ${ECO_SOURCES})
target_include_directories(eco PUBLIC include)
target_link_libraries(eco PUBLIC ZLIB::ZLIB)

add_executable(elster-eco-engine src/main.cpp)
target_link_libraries(elster-eco-engine PRIVATE eco)

# tests
enable_testing()
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/unit/CMakeLists.txt)
  add_subdirectory(tests/unit)
endif()
