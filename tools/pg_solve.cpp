// ============================================================================
// pg_solve.cpp : nodal solve of a power-grid conductance network
// ============================================================================

#include <Eigen/Sparse>
#include <Eigen/SparseCholesky>

#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <vector>

using Matrix = Eigen::SparseMatrix<double>;

template <typename T>
static void readArray(std::ifstream& in, std::vector<T>& data, std::int64_t count)
{
  data.resize(count);
  in.read(reinterpret_cast<char*>(data.data()), count * sizeof(T));
}

static std::int64_t readCount(std::ifstream& in)
{
  std::int64_t count = 0;
  in.read(reinterpret_cast<char*>(&count), sizeof(count));
  return count;
}

static double seconds(std::chrono::steady_clock::time_point start)
{
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// The system file is native binary: the node count n and the entry count m
// (int64), m row indices and m column indices (int32) and m conductances
// (float64) of the symmetric matrix, both triangles given; the anchor count
// and the anchors (int32), nodes with a resistor to an ideal source; the
// vector count k and k vectors of n currents. The solution file receives k
// vectors of n drops.
int main(int argc, char** argv)
{
  if (argc != 3) {
    std::cerr << "usage: pg_solve SYSTEM SOLUTION\n";
    return 2;
  }
  const auto start = std::chrono::steady_clock::now();

  // System
  std::ifstream in(argv[1], std::ios::binary);
  if (!in) {
    std::cerr << "pg_solve: cannot open " << argv[1] << "\n";
    return 1;
  }
  const std::int64_t nodes = readCount(in);
  const std::int64_t entries = readCount(in);
  std::vector<std::int32_t> rows, columns, anchors;
  std::vector<double> values, currents;
  readArray(in, rows, entries);
  readArray(in, columns, entries);
  readArray(in, values, entries);
  readArray(in, anchors, readCount(in));
  const std::int64_t vectors = readCount(in);
  readArray(in, currents, vectors * nodes);
  if (!in || nodes <= 0 || vectors <= 0) {
    std::cerr << "pg_solve: " << argv[1] << " is short or empty\n";
    return 1;
  }

  std::vector<Eigen::Triplet<double>> triplets;
  triplets.reserve(entries);
  std::vector<std::vector<std::int32_t>> neighbours(nodes);
  for (std::int64_t i = 0; i < entries; i++) {
    if (rows[i] < 0 || rows[i] >= nodes || columns[i] < 0 || columns[i] >= nodes) {
      std::cerr << "pg_solve: entry " << i << " lies outside the matrix\n";
      return 1;
    }
    triplets.emplace_back(rows[i], columns[i], values[i]);
    if (rows[i] != columns[i]) {
      neighbours[rows[i]].push_back(columns[i]);
    }
  }
  Matrix conductance(nodes, nodes);
  conductance.setFromTriplets(triplets.begin(), triplets.end());
  triplets.clear();
  triplets.shrink_to_fit();

  // Every node must reach a source, or the matrix is singular.
  std::vector<char> reached(nodes, 0);
  std::vector<std::int32_t> queue;
  for (const auto anchor : anchors) {
    if (!reached[anchor]) {
      reached[anchor] = 1;
      queue.push_back(anchor);
    }
  }
  for (std::size_t head = 0; head < queue.size(); head++) {
    for (const auto next : neighbours[queue[head]]) {
      if (!reached[next]) {
        reached[next] = 1;
        queue.push_back(next);
      }
    }
  }
  if (static_cast<std::int64_t>(queue.size()) != nodes) {
    std::cerr << "pg_solve: " << nodes - static_cast<std::int64_t>(queue.size())
              << " nodes have no path to a source\n";
    return 1;
  }
  neighbours.clear();
  neighbours.shrink_to_fit();

  // Factor and solve
  Eigen::SimplicialLDLT<Matrix> solver;
  solver.compute(conductance);
  if (solver.info() != Eigen::Success) {
    std::cerr << "pg_solve: the factorization failed\n";
    return 1;
  }
  std::printf("pg_solve: %lld nodes, %lld entries, factored in %.1f s\n",
              static_cast<long long>(nodes), static_cast<long long>(entries), seconds(start));

  std::ofstream out(argv[2], std::ios::binary);
  for (std::int64_t k = 0; k < vectors; k++) {
    const Eigen::Map<const Eigen::VectorXd> load(currents.data() + k * nodes, nodes);
    const Eigen::VectorXd drop = solver.solve(load);
    if (solver.info() != Eigen::Success || !drop.allFinite()) {
      std::cerr << "pg_solve: the solve of vector " << k << " failed\n";
      return 1;
    }
    const double residual = (conductance * drop - load).norm() / std::max(load.norm(), 1e-30);
    std::printf("pg_solve: vector %lld, relative residual %.2e\n", static_cast<long long>(k), residual);
    if (residual > 1e-8) {
      std::cerr << "pg_solve: the residual of vector " << k << " is too large\n";
      return 1;
    }
    out.write(reinterpret_cast<const char*>(drop.data()), nodes * sizeof(double));
  }
  if (!out) {
    std::cerr << "pg_solve: cannot write " << argv[2] << "\n";
    return 1;
  }
  std::printf("pg_solve: done in %.1f s\n", seconds(start));
  return 0;
}
